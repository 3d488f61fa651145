# Esterhazy-SBM build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
SIGNOFF_CONFIG := signoff/sbm.toml

.PHONY: all test cases model-check lint bench signoff early handoff clean

all: test

# Reference model and generated cases
model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Iviews --top-module sbm rtl/*.v views/fakeram7_64x256.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

# Testbench, mutants and the locked limits
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
