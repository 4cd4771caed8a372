ROOT      := ../../..
BUILD     := $(ROOT)/build/sdram
RTL       := $(ROOT)/rtl
COMMON    := $(RTL)/saltation_pkg.sv $(RTL)/common/sync_bit.sv $(RTL)/common/reset_sync.sv $(RTL)/common/reset_copy.sv \
             $(RTL)/common/word_handshake.sv $(RTL)/common/async_fifo.sv
RING      := $(RTL)/ring/ring_crossing.sv $(RTL)/ring/ring_writer.sv $(RTL)/ring/ring_readout.sv \
             $(RTL)/ring/sdram_controller.sv $(RTL)/ring/sdram_phy.sv $(RTL)/ring/sdram_ring_core.sv \
             $(RTL)/ring/sdram_ring.sv
SIM       := $(ROOT)/tb/sim/ecp5_primitives.sv $(ROOT)/tb/sim/sdram_model.sv
VERILATOR := verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
             -Wno-UNUSEDPARAM -Wno-PROCASSINIT -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
             -CFLAGS -O2
TESTS     := basic refresh_load readout_ceiling stop_mode streaming read_while_write flush domain_reset
SIM_BIN   := $(BUILD)/ring_obj/Vring_tb

.PHONY: all lint tests writer_reset long phase fail_demo planted timing clean

all: lint tests fail_demo

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module sdram_ring lint.vlt \
	  $(ROOT)/tb/sim/ecp5_primitives.sv $(COMMON) $(RING)

$(SIM_BIN): ring_tb.sv $(COMMON) $(RING) $(SIM)
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module ring_tb -Mdir $(BUILD)/ring_obj $(SIM) $(COMMON) $(RING) ring_tb.sv \
	  > $(BUILD)/ring_build.log 2>&1 || (tail -n 30 $(BUILD)/ring_build.log; exit 1)

tests: $(SIM_BIN)
	@rm -f $(BUILD)/ring_results.txt
	@status=0; for t in $(TESTS); do \
	  $(SIM_BIN) +test=$$t > $(BUILD)/ring_$$t.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(BUILD)/ring_$$t.log | tail -n 1 | tee -a $(BUILD)/ring_results.txt; \
	  grep -q "^PASS" $(BUILD)/ring_$$t.log || { echo "FAIL $$t (no result line)" | tee -a $(BUILD)/ring_results.txt; status=1; }; \
	done; exit $$status

# the writer and its record fifo alone, an sdram domain reset in each cycle of a record copy
WRITER_BIN := $(BUILD)/writer_reset_obj/Vwriter_reset_tb

$(WRITER_BIN): writer_reset_tb.sv $(COMMON) $(RTL)/ring/ring_writer.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module writer_reset_tb -Mdir $(BUILD)/writer_reset_obj $(COMMON) $(RTL)/ring/ring_writer.sv \
	  writer_reset_tb.sv > $(BUILD)/writer_reset_build.log 2>&1 || (tail -n 30 $(BUILD)/writer_reset_build.log; exit 1)

writer_reset: $(WRITER_BIN)
	@$(WRITER_BIN) > $(BUILD)/writer_reset.log 2>&1; \
	  grep -E "^(PASS|FAIL)" $(BUILD)/writer_reset.log | tail -n 6; \
	  grep -q "^PASS writer_reset" $(BUILD)/writer_reset.log

# one test alone, for sustained and capacity, which fail and are listed misses
test-%: $(SIM_BIN)
	@$(SIM_BIN) +test=$* > $(BUILD)/ring_$*.log 2>&1; \
	  grep -E "^(PASS|FAIL)" $(BUILD)/ring_$*.log | tail -n 1; \
	  grep -q "^PASS" $(BUILD)/ring_$*.log

# a full lap of 2^21 records before the stop, minutes of simulation
long: $(SIM_BIN)
	$(SIM_BIN) +test=stop_lap > $(BUILD)/ring_stop_lap.log 2>&1; tail -n 3 $(BUILD)/ring_stop_lap.log

# capture window: readout at each read phase, with the fastest and slowest
# clock-to-out (2.5 and 4.5 ns) plus 1 ns of trace each way
phase: $(SIM_BIN)
	@rm -f $(BUILD)/ring_phase.txt
	@for d in 3.5 5.5; do for p in 0 1 2 3 4 5; do \
	  if $(SIM_BIN) +test=phase +read_phase=$$p +sdram_board_in=$$d > $(BUILD)/ring_phase_$${p}_$$d.log 2>&1; \
	  then r=pass; else r=fail; fi; \
	  echo "board delay in $$d ns, read phase $$p: $$r" | tee -a $(BUILD)/ring_phase.txt; \
	done; done

# a tRCD expectation of 20 ns, above the 16 ns the controller gives, must be reported
fail_demo: $(SIM_BIN)
	@if $(SIM_BIN) +test=basic +sdram_t_rcd=20 > $(BUILD)/ring_fail_demo.log 2>&1; then \
	  echo "fail_demo: a planted tRCD of 20 ns passed unnoticed"; exit 1; \
	else \
	  grep -m 3 "tRCD" $(BUILD)/ring_fail_demo.log; grep -m 1 "^FAIL\|Error" $(BUILD)/ring_fail_demo.log; \
	  echo "fail_demo: caught as expected"; \
	fi

# every timing check of the model, each set just beyond what the controller gives
PLANTED := sdram_t_rcd=20 sdram_t_rp=20 sdram_t_ras=300 sdram_t_rc=300 sdram_t_rrd=300 sdram_t_rfc=80 \
           sdram_t_refi=7000 sdram_t_wr_cycles=3 sdram_cas_latency=2 sdram_t_is=4.5 sdram_t_ih=4.5 \
           sdram_t_power_up=250000

planted: $(SIM_BIN)
	@rm -f $(BUILD)/ring_planted.txt
	@status=0; for p in $(PLANTED); do \
	  if $(SIM_BIN) +test=basic +$$p > $(BUILD)/ring_planted_$$p.log 2>&1; then \
	    echo "+$$p: not caught" | tee -a $(BUILD)/ring_planted.txt; status=1; \
	  else \
	    echo "+$$p: $$(grep -m 1 'sdram_model: ERROR' $(BUILD)/ring_planted_$$p.log | sed 's/.*ps: //')" \
	      | tee -a $(BUILD)/ring_planted.txt; \
	  fi; \
	done; exit $$status

timing:
	./timing.sh 1

clean:
	rm -rf $(BUILD)/ring_obj
