ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/tb
MODEL_LIB := $(ROOT)/build/model/libsaltation_model.a
JOBS      ?= 2

DUT_SOURCES ?= $(addprefix $(ROOT)/,$(shell grep -v '^\#' $(ROOT)/rtl/sources.f))
OBJ         ?= $(BUILD)/obj$(SUFFIX)
PUBLIC      ?= $(BUILD)/public.vlt

SDRAM_MODEL := $(ROOT)/tb/sim/sdram_model.sv
TB_SOURCES  := main.cpp scenario.cpp host.cpp testbench.cpp buses.cpp signals.cpp link_case.cpp scenario_rate.cpp scenario_ring.cpp scenario_limits.cpp scenario_ready.cpp scenario_link_reset.cpp
TB_HEADERS  := scenario.h host.h testbench.h buses.h signals.h link_case.h scenario_rate.h scenario_ring.h scenario_limits.h scenario_ready.h scenario_link_reset.h

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) --timing --vpi --assert --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_top \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(CURDIR)" -LDFLAGS "$(MODEL_LIB)" \
  $(EXTRA_FLAGS)

.PHONY: all ci long coverage trace icarus gate clean

all: $(OBJ)/Vtb_top

$(MODEL_LIB): $(wildcard $(ROOT)/model/src/*) $(ROOT)/model/include/saltation_model.hpp
	$(MAKE) -C $(ROOT)/model BUILD=$(ROOT)/build/model

# the signals the testbench reads are made public by name, from the table in signals.cpp
$(BUILD)/public.vlt: signals.cpp
	@mkdir -p $(BUILD)
	{ echo '`verilator_config'; \
	  grep -o '"TOP\.[^"]*"' signals.cpp | tr -d '"' | sed 's/.*\.//' | sort -u | \
	  sed 's/.*/public_flat_rw -module "*" -var "&"/'; } > $@

$(OBJ)/Vtb_top: $(TB_SOURCES) $(TB_HEADERS) tb_top.sv $(DUT_SOURCES) $(SDRAM_MODEL) $(PUBLIC) $(MODEL_LIB)
	@mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) -Mdir $(OBJ) $(PUBLIC) $(ROOT)/tb/sim/ecp5_primitives.sv \
	  $(DUT_SOURCES) $(SDRAM_MODEL) tb_top.sv $(addprefix $(CURDIR)/,$(TB_SOURCES)) > $(OBJ)/build.log 2>&1 \
	  || { tail -n 40 $(OBJ)/build.log; exit 1; }

ci: $(OBJ)/Vtb_top
	python3 run.py --set ci --binary $(OBJ)/Vtb_top --out $(BUILD)/runs --jobs 4

long: $(OBJ)/Vtb_top
	python3 run.py --set long --binary $(OBJ)/Vtb_top --out $(BUILD)/runs

# waveform build, for example build/tb/obj_trace/Vtb_top CASE +trace=FILE.vcd +trace_from_us=50 +trace_to_us=60
trace:
	$(MAKE) SUFFIX=_trace EXTRA_FLAGS="--trace --trace-structs" $(BUILD)/obj_trace/Vtb_top

# line coverage of the RTL from the long set and the CI set
coverage:
	$(MAKE) SUFFIX=_coverage EXTRA_FLAGS=--coverage-line $(BUILD)/obj_coverage/Vtb_top
	rm -rf $(BUILD)/coverage && mkdir -p $(BUILD)/coverage/data
	TB_COVERAGE_DIR=$(BUILD)/coverage/data python3 run.py --set all --binary $(BUILD)/obj_coverage/Vtb_top \
	  --out $(BUILD)/coverage/runs; status=$$?; \
	  python3 coverage.py --data $(BUILD)/coverage/data --out $(BUILD)/coverage && exit $$status

# four-state run of the top level from the device reset through the SDRAM initialization, link
# commands, a trigger and a ring readout, about 9 minutes; XCHECK_ARGS=+plant_unknown_us=5 must fail it
ICARUS_SOURCES := $(filter-out %/saltation_top.sv,$(DUT_SOURCES)) $(filter %/saltation_top.sv,$(DUT_SOURCES))
XCHECK_ARGS ?=

icarus:
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/xcheck.vvp -s xcheck_tb $(ROOT)/tb/sim/ecp5_primitives.sv \
	  $(ICARUS_SOURCES) $(SDRAM_MODEL) xcheck_tb.sv > $(BUILD)/icarus/iverilog.log 2>&1 \
	  || { grep -v sorry $(BUILD)/icarus/iverilog.log | tail -n 40; exit 1; }
	vvp -n $(BUILD)/icarus/xcheck.vvp $(XCHECK_ARGS) | tee $(BUILD)/icarus/xcheck.log
	grep -q "xcheck: PASS" $(BUILD)/icarus/xcheck.log

# basic scenario on the synthesized netlist, with the ECP5 cell models and a DP16KD model of our own
GATE_JSON ?= $(ROOT)/build/synth/saltation_top.json
ECP5_SIM  := $(shell yosys-config --datdir)/ecp5
GATE      := $(BUILD)/gate

# the behavioural cells of tb/sim declare no GSR or PLL trim and lock parameters, and Verilator stops on them;
# a carry-out that synthesis left unconnected is written as a constant, which Verilator takes for a short
$(GATE)/saltation_top.v: $(GATE_JSON)
	@mkdir -p $(GATE)
	yosys -q -p "read_json $<; setparam -unset GSR t:IDDRX1F t:ODDRX1F; \
	  setparam -unset CLKOP_TRIM_DELAY -unset CLKOP_TRIM_POL -unset CLKOS_TRIM_DELAY -unset CLKOS_TRIM_POL \
	  -unset INT_LOCK_STICKY -unset PLL_LOCK_DELAY -unset PLL_LOCK_MODE -unset REFIN_RESET -unset SYNC_ENABLE t:EHXPLLL; \
	  write_verilog -noattr $@"
	sed -i "s/\.COUT(1'hx)/.COUT()/" $@

# the library declares DP16KD without a body, and gate_cells.sv replaces it
$(GATE)/cells_sim.v: $(ECP5_SIM)/cells_sim.v
	@mkdir -p $(GATE)
	awk '/^\(\* blackbox \*\)/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' $< > $@

# netlist names below the top level are escaped identifiers that keep the dots
# a required tap that the netlist names but does not drive would read as zero, and it stops the build
$(GATE)/public.vlt: signals.cpp gate_taps.py $(GATE_JSON)
	@mkdir -p $(GATE)
	python3 gate_taps.py $(GATE_JSON) signals.cpp $@

# The netlist model is split into many files that are compiled in parallel at -O1. Without
# VM_PARALLEL_BUILDS Verilator includes them all into one file, which gcc takes hours over.
GATE_SPLIT := --output-split 20000 --output-split-cfuncs 20000 -MAKEFLAGS VM_PARALLEL_BUILDS=1 -CFLAGS -O1

gate: $(GATE)/saltation_top.v $(GATE)/cells_sim.v $(GATE)/public.vlt
	$(MAKE) SUFFIX=_gate PUBLIC=$(GATE)/public.vlt \
	  DUT_SOURCES="$(ROOT)/rtl/saltation_pkg.sv $(GATE)/cells_sim.v $(CURDIR)/gate_cells.sv $(GATE)/saltation_top.v" \
	  EXTRA_FLAGS="-I$(ECP5_SIM) -Wno-MULTIDRIVEN -CFLAGS -DTB_GATE $(GATE_SPLIT)" $(BUILD)/obj_gate/Vtb_top
	python3 run.py --set top_basic --binary $(BUILD)/obj_gate/Vtb_top --out $(GATE)/runs

clean:
	rm -rf $(BUILD)/obj* $(BUILD)/runs $(BUILD)/public.vlt $(BUILD)/gate
