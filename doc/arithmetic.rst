Esterhazy-SBM arithmetic
========================

This document gives the arithmetic that the reference model and the RTL share.
It follows ITU-T H.266 (V3), clause 8.5.2 (temporal motion), 8.5.5 (subblock
merge and affine motion) and 8.5.7 (geometric partitioning), restated for the
unit's formats. Positions are in luma samples here. ``>>`` is an arithmetic
shift, ``/`` divides with truncation toward zero, and ``Clip3(a, b, x)`` limits
x to [a, b].

Rounding and clipping
---------------------

A vector is rounded by ``round7(v) = (v + 64 - (v >= 0)) >> 7`` for each
component (clause 8.5.2.14 with a right shift of 7), then clipped with
``clip18(v) = Clip3(-131072, 131071, v)``. The same rounding with a right shift
of 4, ``round4(v) = (v + 8 - (v >= 0)) >> 4``, turns a vector into full samples.
Both round halves toward zero.

Affine model
------------

For a model with control points ``cp[0..2]`` on a CU of log2 size (W, H) and
``numCp`` 2 or 3:

.. code-block:: none

   dHorX = (cp[1].x - cp[0].x) << (7 - W)
   dVerX = (cp[1].y - cp[0].y) << (7 - W)
   numCp == 3: dHorY = (cp[2].x - cp[0].x) << (7 - H)
               dVerY = (cp[2].y - cp[0].y) << (7 - H)
   numCp == 2: dHorY = -dVerX,  dVerY = dHorX
   mvScaleHor = cp[0].x << 7,   mvScaleVer = cp[0].y << 7

These four gradients go into the header beat as 24-bit fields.

Bandwidth fallback
~~~~~~~~~~~~~~~~~~

Each list decides its own fallback (clause 8.5.5.9):

.. code-block:: none

   a = 4 * (2048 + dHorX);  b = 4 * dHorY
   c = 4 * dVerX;           e = 4 * (2048 + dVerY)
   bxWX4 = ((max(0, a, b, a + b) - min(0, a, b, a + b)) >> 11) + 9
   bxHX4 = ((max(0, c, e, c + e) - min(0, c, e, c + e)) >> 11) + 9
   bxWXh = ((max(0, a) - min(0, a)) >> 11) + 9
   bxHXh = ((max(0, c) - min(0, c)) >> 11) + 9
   bxWXv = ((max(0, b) - min(0, b)) >> 11) + 9
   bxHXv = ((max(0, e) - min(0, e)) >> 11) + 9
   CU uses both lists: fallback = !(bxWX4 * bxHX4 <= 225)
   otherwise:          fallback = !(bxWXh * bxHXh <= 165 && bxWXv * bxHXv <= 165)

Subblock vectors
~~~~~~~~~~~~~~~~

For the 4x4 at (i, j) within the CU:

.. code-block:: none

   fallback: xPos = cbWidth >> 1,  yPos = cbHeight >> 1
   else:     xPos = 4 * i + 2,     yPos = 4 * j + 2
   mv.x = clip18(round7(mvScaleHor + dHorX * xPos + dHorY * yPos))
   mv.y = clip18(round7(mvScaleVer + dVerX * xPos + dVerY * yPos))

PROF
~~~~

PROF applies to a list of an affine CU unless ``PIC_CONFIG.prof_disabled`` is
set, the list falls back, or the control points are all equal (cp[0] and cp[1]
for two, cp[0], cp[1] and cp[2] for three). It never applies to SbTMVP.

Inherited candidates
--------------------

For a neighbour owner at (xNb, yNb) of size nNbW x nNbH (log2 W', H') and a CU at
(xCb, yCb), clause 8.5.5.5:

.. code-block:: none

   if (yNb + nNbH) % CtbSize == 0 and yNb + nNbH == yCb:     # owner above the CTU row
       mvL = stored 4x4 vector at (xNb, yCb - 1)
       mvR = stored 4x4 vector at (xNb + nNbW - 1, yCb - 1)
       mvScale = mvL << 7
       dHorX = (mvR.x - mvL.x) << (7 - W');  dVerX = (mvR.y - mvL.y) << (7 - W')
       dHorY = -dVerX;  dVerY = dHorX
       yRef = yNb + nNbH                                   # equals yCb
   else:
       mvScale = cp[0] << 7, gradients from the owner's control points
       (three-point form when the owner is six-parameter), yRef = yNb
   numCp = owner's numCp
   for each corner (px, py) = (xCb, yCb), (xCb + cbWidth, yCb), (xCb, yCb + cbHeight):
       v.x = mvScaleHor + dHorX * (px - xNb) + dHorY * (py - yRef)
       v.y = mvScaleVer + dVerX * (px - xNb) + dVerY * (py - yRef)
       cpMv = clip18(round7(v))

The candidate takes the owner's lists, reference indices and BcwIdx.

Constructed candidates
----------------------

The corners (clause 8.5.5.6) take the first available inter neighbour, with its
stored 4x4 motion: CP1 from B2, B3, A2; CP2 from B1, B0; CP3 from A1, A0. CP4 is
the collocated vector of the 8x8 entry that holds (xCb + cbWidth, yCb + cbHeight),
with reference index 0 in each list (``sbFlag`` 0). It is looked up only when
temporal prediction is enabled, xCb + cbWidth < picWidth, yCb + cbHeight <
picHeight, yCb + cbHeight lies in the CU's CTU row, and the point is not in a
right CTU of another subpicture (xCb + cbWidth >= xCtb + S while the CTU
start's bit [24] is 0).
There is no fallback to the centre. CP4 exists when L0 or (B slices) L1 gives
a vector.

.. list-table::
   :header-rows: 1

   * - combination
     - corners
     - model
   * - 1
     - CP1, CP2, CP3
     - six-parameter
   * - 2
     - CP1, CP2, CP4
     - six-parameter, cp[2] = CP4 + CP1 - CP2
   * - 3
     - CP1, CP3, CP4
     - six-parameter, cp[1] = CP4 + CP1 - CP3
   * - 4
     - CP2, CP3, CP4
     - six-parameter, cp[0] = CP2 + CP3 - CP4
   * - 5
     - CP1, CP2
     - four-parameter
   * - 6
     - CP1, CP3
     - four-parameter, cp[1] from the rotation of CP3 about CP1, below

Combination 6 derives cp[1] with s = 7 + W - H, which is never negative:

.. code-block:: none

   cp[1].x = clip18(round7((CP1.x << 7) + ((CP3.y - CP1.y) << s)))
   cp[1].y = clip18(round7((CP1.y << 7) - ((CP3.x - CP1.x) << s)))

A list is used by a combination when every corner in it uses the list with the
same reference index. A combination is a candidate when it uses at least one
list. Combinations 1 to 4 apply only when six-parameter affine is enabled. The
candidate's BcwIdx is the first corner's when it uses both lists, else 0, so
combination 4 takes CP2's. Derived control points are clipped to 18 bits.
Candidates are never compared with each other, so the list has no pruning, and
a combination whose corners carry equal vectors is still a candidate.

A corner takes a neighbour only when the unit's availability rule allows it.
The unit assumes a merge estimation region of 4x4
(``sps_log2_parallel_merge_level_minus2`` equal to 0), so no neighbour outside
the CU is ever excluded by it.

Zero candidates
---------------

Zero control points, four-parameter, reference index 0 in L0 and (B slices) L1,
BcwIdx 0.

Temporal motion
---------------

Compressed vectors
~~~~~~~~~~~~~~~~~~

A component v is compressed to a 6-bit mantissa and a 4-bit exponent:

.. code-block:: none

   s = v >> 31 (0 or -1)
   scale = floorLog2((v ^ s) | 31) - 5
   scale < 0:  exponent = 0, mantissa = v
   else:       n = (v + ((1 << scale) >> 1)) >> scale
               exponent = scale + ((n ^ s) >> 5)
               mantissa = (n & 31) | (s << 5)
   code = (mantissa << 4) | exponent          # 10 bits

and decompressed by ``exponent == 0 ? mantissa : (mantissa ^ 32) << (exponent - 1)``,
with the mantissa read as a signed 6-bit value. This is the standard's own
temporal motion buffer compression, which rounds every collocated vector before
it is used, so decompressing the transferred code gives exactly the vector that
the standard uses. Every ``tmv_`` entry carries the compressed vector of the
4x4 at its 8x8 entry's top-left corner.

Collocated vector
~~~~~~~~~~~~~~~~~

For a target list X with reference index ``refIdx`` (clause 8.5.2.12): an intra
entry gives nothing. Otherwise the source list is chosen:

.. code-block:: none

   sbFlag 1 (SbTMVP):  X if the entry uses X, else (NoBackwardPredFlag and the
                       entry uses 1-X) 1-X, else nothing
   sbFlag 0 (CP4):     L1 if the entry does not use L0; L0 if it uses only L0;
                       both used: X if NoBackwardPredFlag, else L1 when
                       collocated_from_l0 is 1 and L0 when it is 0

The vector is then scaled:

.. code-block:: none

   nothing when the entry's long-term flag of the source list and the flag of
   RefPicListX[refIdx] differ
   colPocDiff  = entry's POC distance of the source list
   currPocDiff = POC(current) - POC(RefPicListX[refIdx])
   long-term target or colPocDiff == currPocDiff:  mv = clip18(mvCol)
   else:
       td = Clip3(-128, 127, colPocDiff);  tb = Clip3(-128, 127, currPocDiff)
       tx = (16384 + (Abs(td) >> 1)) / td
       f  = Clip3(-4096, 4095, (tb * tx + 32) >> 6)
       mv = clip18(Sign(f * mvCol) * ((Abs(f * mvCol) + 127) >> 8))

mvCol is the decompressed vector. currPocDiff is computed from the 16-bit POC
registers with 16-bit wrap-around. A POC distance of 0 in an entry cannot occur
in a conforming stream (td would be 0), and the unit's result for it is not
specified.

SbTMVP
~~~~~~

``tempMv`` is A1's L0 vector when A1 is available and its L0 reference has the
collocated picture's POC, else A1's L1 vector on the same condition (B slices),
else zero. L0 is checked first. The vector is rounded to full samples,
t = round4(tempMv). With (xCtb, yCtb) the CTU's corner and S its size:

.. code-block:: none

   xMax = min(picWidth - 1, xCtb + S + 3)
          min(picWidth - 1, xCtb + S - 1) when the right CTU is in another
          subpicture
   yMax = min(picHeight - 1, yCtb + S - 1)
   centre: (xCb + cbWidth/2, yCb + cbHeight/2)
   point p -> (Clip3(xCtb, xMax, p.x + t.x), Clip3(yCtb, yMax, p.y + t.y)),
              then the 8x8 entry that holds it

The candidate exists when the centre's entry is inter and gives a vector for L0
or (B slices) L1, with reference index 0 (``sbFlag`` 1). Each 8x8 subblock looks
up its own centre point (xSb + 4, ySb + 4) the same way. A subblock whose entry
is intra, or gives no vector in either list, takes the centre's motion.

GPM stored motion
-----------------

For a GPM CU the 4x4 at (i, j) stores (clause 8.5.7.3):

.. code-block:: none

   (angleIdx, distanceIdx) from merge_gpm_partition_idx, table below
   isFlip = 13 <= angleIdx <= 27
   disLut = {8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8,
             -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8}
   shiftHor = 0 when angleIdx % 16 == 8 or (angleIdx % 16 != 0 and cbHeight >= cbWidth), else 1
   shiftHor == 0: offsetX = -cbWidth/2
                  offsetY = -cbHeight/2 + (angleIdx < 16 ? (distanceIdx * cbHeight) >> 3
                                                         : -((distanceIdx * cbHeight) >> 3))
   shiftHor == 1: offsetX = -cbWidth/2 + (angleIdx < 16 ? (distanceIdx * cbWidth) >> 3
                                                        : -((distanceIdx * cbWidth) >> 3))
                  offsetY = -cbHeight/2
   motionIdx = (((4i + offsetX) << 1) + 5) * disLut[angleIdx]
             + (((4j + offsetY) << 1) + 5) * disLut[(angleIdx + 8) % 32]
   sType = |motionIdx| < 32 ? 2 : (motionIdx <= 0 ? 1 - isFlip : isFlip)
   sType 0: first partition; 1: second partition;
   sType 2: both when their lists differ (each in its own list), else the second

The stored BcwIdx of a GPM CU is 0. The partition index maps to angle and
distance as follows, eight indices a row:

.. list-table::
   :header-rows: 1

   * - merge_gpm_partition_idx
     - angleIdx
     - distanceIdx
   * - 0 to 7
     - 0, 0, 2, 2, 2, 2, 3, 3
     - 1, 3, 0, 1, 2, 3, 0, 1
   * - 8 to 15
     - 3, 3, 4, 4, 4, 4, 5, 5
     - 2, 3, 0, 1, 2, 3, 0, 1
   * - 16 to 23
     - 5, 5, 8, 8, 11, 11, 11, 11
     - 2, 3, 1, 3, 0, 1, 2, 3
   * - 24 to 31
     - 12, 12, 12, 12, 13, 13, 13, 13
     - 0, 1, 2, 3, 0, 1, 2, 3
   * - 32 to 39
     - 14, 14, 14, 14, 16, 16, 18, 18
     - 0, 1, 2, 3, 1, 3, 1, 2
   * - 40 to 47
     - 18, 19, 19, 19, 20, 20, 20, 21
     - 3, 1, 2, 3, 1, 2, 3, 1
   * - 48 to 55
     - 21, 21, 24, 24, 27, 27, 27, 28
     - 2, 3, 1, 3, 1, 2, 3, 1
   * - 56 to 63
     - 28, 28, 29, 29, 29, 30, 30, 30
     - 2, 3, 1, 2, 3, 1, 2, 3
