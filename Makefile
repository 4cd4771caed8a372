BUILD ?= build
SEED ?= 1
NEXTPNR_FLAGS = --85k --package CABGA381 --speed 8 --placer static
ROUTE_FLAGS = --router router1
# nextpnr stops after this long; router1 needed more than 12,000 s a seed at c2ce756
PNR_TIMEOUT ?= 5h
SOURCES = $(shell grep -v '^\#' rtl/sources.f)
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: FORCE ci lint refmodel model-test script-test pins unit tb faults synth resets lock-sync pack place pnr release io-timing model clean

ci: lint refmodel model-test script-test pins unit tb synth resets lock-sync pack faults

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module saltation_top \
	  rtl/lint.vlt tb/sim/ecp5_primitives.sv $(SOURCES)

refmodel:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

model-test: refmodel
	python3 -m pytest -q model/tests

script-test:
	python3 -m pytest -q scripts/tests

pins:
	python3 scripts/check_pins.py

unit:
	python3 scripts/run_units.py

tb: refmodel
	$(MAKE) -C tb/top ci

faults:
	python3 scripts/faults.py run

# stages are redone when their inputs' content changes, not their dates
# The scratch file carries the shell's process id, because the release stages evaluate these hashes
# in several make processes at once.
$(BUILD)/%.sha: FORCE
	mkdir -p $(dir $@)
	scratch=$@.$$$$; cat $(INPUTS_$*) | sha256sum > $$scratch && { cmp -s $$scratch $@ && rm $$scratch || mv $$scratch $@; }

INPUTS_synth/inputs = rtl/sources.f $(SOURCES) scripts/trim_carry_out.py
INPUTS_pnr/constraints = constraints/saltation_pa.lpf
INPUTS_pnr/floorplan = constraints/block_ram_plan.tsv scripts/place_block_rams.py

$(BUILD)/synth/saltation_top.json: $(BUILD)/synth/inputs.sha
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang --empty-blackboxes -v $(ECP5_CELLS) -f rtl/sources.f --top saltation_top; hierarchy -top saltation_top; synth_ecp5 -nowidelut -top saltation_top -json $(BUILD)/synth/mapped.json; tee -o $(BUILD)/synth/utilization.txt stat"
	python3 scripts/trim_carry_out.py $(BUILD)/synth/mapped.json $@

synth: $(BUILD)/synth/saltation_top.json

resets: $(BUILD)/synth/saltation_top.json
	python3 scripts/check_resets.py $<

# a PLL lock bit reaches flip-flops only through a synchronizer or as an asynchronous reset
lock-sync: $(BUILD)/synth/saltation_top.json
	python3 scripts/check_lock_sync.py $<

# every block RAM is fixed to its planned site before placement
$(BUILD)/pnr/design.json: $(BUILD)/synth/saltation_top.json $(BUILD)/pnr/floorplan.sha
	python3 scripts/place_block_rams.py constraints/block_ram_plan.tsv $< $@

pack: $(BUILD)/pnr/design.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(NEXTPNR_FLAGS) --json $< --lpf constraints/saltation_pa.lpf --pack-only \
	  --log $(BUILD)/pack/nextpnr.log

# placement alone, with nextpnr's estimates and the rough path listing, in about 35 minutes
$(BUILD)/place/seed%/placed.json: $(BUILD)/pnr/design.json $(BUILD)/pnr/constraints.sha
	mkdir -p $(dir $@)
	nextpnr-ecp5 $(NEXTPNR_FLAGS) --ignore-rel-clk --json $< --lpf constraints/saltation_pa.lpf --seed $* \
	  --no-route --write $(dir $@)placed.new --log $(dir $@)nextpnr.log
	python3 scripts/placement_png.py $(dir $@)placed.new $(dir $@)placement.png $(dir $@)placement.txt
	python3 scripts/placed_paths.py $(dir $@)placed.new 10 > $(dir $@)paths.txt
	mv $(dir $@)placed.new $@

place: $(BUILD)/place/seed$(SEED)/placed.json

# one seed with make pnr SEED=n; the release runs four seeds side by side
SEEDS ?= 1 2 3 4

$(BUILD)/pnr/seed%/report.json: $(BUILD)/pnr/design.json $(BUILD)/pnr/constraints.sha
	mkdir -p $(dir $@)
	rm -f $(dir $@)nextpnr.status
	TXE_ROUTES=$(dir $@)txe_routes.json timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(NEXTPNR_FLAGS) $(ROUTE_FLAGS) --ignore-rel-clk \
	  --json $< --lpf constraints/saltation_pa.lpf --seed $* \
	  --textcfg $(dir $@)saltation_top.config --write $(dir $@)routed.json \
	  --report $(dir $@)report.new --detailed-timing-report --log $(dir $@)nextpnr.log \
	  --post-route scripts/txe_routes.py; \
	  echo $$? > $(dir $@)nextpnr.status
	ecppack --compress $(dir $@)saltation_top.config $(dir $@)saltation_top.bit
	python3 scripts/crossing_report.py $(dir $@)report.new $(dir $@)crossings.tsv || true
	python3 scripts/failing_endpoints.py $(dir $@)report.new 20 > $(dir $@)failing_endpoints.txt
	python3 scripts/placement_png.py $(dir $@)routed.json $(dir $@)placement.png $(dir $@)placement.txt
	mv $(dir $@)report.new $@

pnr: $(BUILD)/pnr/seed$(SEED)/report.json
	python3 scripts/pnr_summary.py $(BUILD)/pnr --seed $(SEED)

# pin timing budgets of a routed seed, with the run named as the source of its figures
RUN ?= seed $(SEED) of $(shell git rev-parse --short HEAD)

io-timing:
	python3 scripts/io_timing.py $(BUILD)/pnr/seed$(SEED)/report.json $(BUILD)/pnr/seed$(SEED)/routed.json \
	  --txe-routes $(BUILD)/pnr/seed$(SEED)/txe_routes.json --run "$(RUN)" --output $(BUILD)/pnr/seed$(SEED)/io_timing.rst

# Every release stage runs, and its log and result go to $(RELEASE). A stage whose needed stage
# failed is recorded as not run, and exit status 77 marks a stage with nothing to check. A seed
# that fails to route does not fail the release by itself, because pnr_summary.py judges the seeds.
RELEASE = $(BUILD)/release
RELEASE_JOBS ?= 12
TB_BUILD = $(abspath $(BUILD))/tb

RELEASE_STAGES = synth refmodel $(foreach seed,$(SEEDS),pnr-seed$(seed) io-timing-seed$(seed)) pnr-summary \
  lock-sync resets long coverage gate icarus model

COMMAND_synth = $(MAKE) $(BUILD)/pnr/design.json $(BUILD)/pnr/constraints.sha && cat $(BUILD)/synth/utilization.txt
COMMAND_refmodel = $(MAKE) refmodel && $(MAKE) -C tb/top BUILD=$(TB_BUILD) $(TB_BUILD)/public.vlt
COMMAND_pnr-summary = python3 scripts/pnr_summary.py $(BUILD)/pnr
COMMAND_lock-sync = python3 scripts/check_lock_sync.py $(BUILD)/synth/saltation_top.json
COMMAND_resets = python3 scripts/check_resets.py $(BUILD)/synth/saltation_top.json
COMMAND_long = $(MAKE) -C tb/top BUILD=$(TB_BUILD) long
COMMAND_coverage = $(MAKE) -C tb/top BUILD=$(TB_BUILD) coverage
COMMAND_gate = $(MAKE) -C tb/top BUILD=$(TB_BUILD) GATE_JSON=$(abspath $(BUILD))/synth/saltation_top.json gate
COMMAND_icarus = $(MAKE) -C tb/top BUILD=$(TB_BUILD) icarus
COMMAND_model = $(MAKE) model

AFTER_pnr-summary = $(SEEDS:%=pnr-seed%)
NEEDS_lock-sync = synth
NEEDS_resets = synth
NEEDS_long = refmodel
NEEDS_coverage = refmodel
NEEDS_gate = synth refmodel

define seed_stages
COMMAND_pnr-seed$(1) = $$(MAKE) $$(BUILD)/pnr/seed$(1)/report.json
NEEDS_pnr-seed$(1) = synth
COMMAND_io-timing-seed$(1) = if test $$(BUILD)/pnr/seed$(1)/report.json -nt $$(BUILD)/pnr/design.json; \
  then $$(MAKE) io-timing SEED=$(1); else echo "seed $(1) was not routed in this run"; exit 77; fi
AFTER_io-timing-seed$(1) = pnr-seed$(1)
endef
$(foreach seed,$(SEEDS),$(eval $(call seed_stages,$(seed))))

# a failed stage still writes its result file, so make goes on with the others
.SECONDEXPANSION:
$(RELEASE)/%.result: $$(addprefix $(RELEASE)/,$$(addsuffix .result,$$(NEEDS_$$*) $$(AFTER_$$*)))
	@mkdir -p $(RELEASE)
	@for need in $(NEEDS_$*); do \
	  if ! grep -q '^0 ' $(RELEASE)/$$need.result; then \
	    echo "needs $$need 0" > $@; echo "release: $* not run, $$need did not pass"; exit 0; fi; \
	done; \
	echo "release: $* started at $$(date -u +%H:%M:%S)"; \
	start=$$(date +%s); \
	( $(COMMAND_$*) ) > $(RELEASE)/$*.log 2>&1; \
	echo "$$? $$(($$(date +%s) - start))" > $@; \
	echo "release: $* ended at $$(date -u +%H:%M:%S), exit status $$(cut -d' ' -f1 $@)"

release:
	rm -rf $(RELEASE)
	mkdir -p $(RELEASE)
	git describe --always --dirty > $(RELEASE)/commit
	-$(MAKE) -k -j $(RELEASE_JOBS) $(RELEASE_STAGES:%=$(RELEASE)/%.result)
	python3 scripts/release_summary.py $(RELEASE) $(RELEASE_STAGES) $(SEEDS:%=--judged pnr-seed%=pnr-summary)

model:
	@command -v rumur >/dev/null || { echo "make model: rumur not found" >&2; exit 1; }
	$(MAKE) -C formal/murphi BUILD=$(abspath $(BUILD))/murphi

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/place $(BUILD)/pnr
