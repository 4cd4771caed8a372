ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/lin_diff
RTL_DIR  ?= $(ROOT)/rtl
LANE     := $(RTL_DIR)/saltation_pkg.sv $(wildcard $(RTL_DIR)/common/*.sv) $(RTL_DIR)/lane/uart_decoder.sv \
            $(RTL_DIR)/lane/source_config.sv $(RTL_DIR)/lane/serial_lane.sv
DECODERS := $(RTL_DIR)/lane/spi_decoder.sv $(RTL_DIR)/lane/i2c_decoder.sv $(wildcard $(RTL_DIR)/lane/can_*.sv)
MODEL    := $(ROOT)/model/src/lin.cpp $(ROOT)/model/src/decoders.hpp
DRIVER   := lin_diff_top.sv tb_lin_diff.cpp directed.inc
SEED     ?= 1
# random frames on the whole lane, at 10 kb/s and up, and on the lane with its other decoders stubbed
FRAMES      ?= 12
FAST_FRAMES ?= 24

JOBS     ?= 3
VERILATE = verilator --cc --exe --build -j $(JOBS) -O3 --x-assign fast --x-initial fast --assert \
  -Wno-fatal -Wno-lint -Wno-style --top-module lin_diff_top \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/src -I$(abspath .)"
SOURCES = $(abspath lin_diff_top.sv tb_lin_diff.cpp) $(ROOT)/model/src/lin.cpp

.PHONY: all build run fail-demo long clean

all: run

build: $(BUILD)/full/tb_lin_diff $(BUILD)/fast/tb_lin_diff

$(BUILD)/full/tb_lin_diff: $(LANE) $(DECODERS) $(MODEL) $(DRIVER)
	mkdir -p $(@D)
	$(VERILATE) -Mdir $(@D) -o tb_lin_diff $(LANE) $(DECODERS) $(SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# the decoders that LIN mode holds in reset are stubbed, which runs about twice as fast
$(BUILD)/fast/tb_lin_diff: $(LANE) idle_decoders.sv $(MODEL) $(DRIVER)
	mkdir -p $(@D)
	$(VERILATE) -Mdir $(@D) -o tb_lin_diff $(LANE) $(abspath idle_decoders.sv) $(SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

run: build fail-demo
	{ $(BUILD)/fast/tb_lin_diff --directed-only; a=$$?; \
	  $(BUILD)/full/tb_lin_diff --random-only --frames $(FRAMES) --lowest-rate 10000 --seed $(SEED); b=$$?; \
	  $(BUILD)/fast/tb_lin_diff --random-only --frames $(FAST_FRAMES) --seed $$(($(SEED) + 1000)); c=$$?; \
	  exit $$((a | b | c)); } > $(BUILD)/results.txt; status=$$?; cat $(BUILD)/results.txt; exit $$status

# a reference moved by one tick must fail the comparison
fail-demo: $(BUILD)/fast/tb_lin_diff
	! $(BUILD)/fast/tb_lin_diff --directed-only --case frame_19200_four_bytes --tamper > $(BUILD)/fail_demo.txt
	grep -q "^FAIL frame_19200_four_bytes" $(BUILD)/fail_demo.txt
	@echo "pass a tampered reference fails the comparison"

# outside CI: many random frames on three cores
LONG_FRAMES ?= 600
long: build
	for seed in 1 2 3; do \
	  $(BUILD)/fast/tb_lin_diff --random-only --frames $(LONG_FRAMES) --seed $$((seed + 2000)) > $(BUILD)/long_$$seed.txt & \
	done; wait; cat $(BUILD)/long_*.txt; ! grep -q "^RESULT FAIL" $(BUILD)/long_*.txt

clean:
	rm -rf $(BUILD)
