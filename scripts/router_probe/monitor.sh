#!/bin/bash
# monitor.sh PID LOG OUT: resident memory of PID every 15 s with the router's last progress line
pid=$1; log=$2; out=$3
while [ -e /proc/$pid ]; do
  rss=$(awk '/VmRSS/{print $2}' /proc/$pid/status 2>/dev/null)
  prog=$(grep -E "Completing|DRT-0195|DRT-0267" $log 2>/dev/null | tail -1)
  echo "$(date +%T) rss_gb=$(awk -v r=$rss 'BEGIN{printf "%.1f", r/1048576}') $prog" >> $out
  sleep 15
done
