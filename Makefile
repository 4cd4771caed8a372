BUILD ?= build
SEED ?= 1
NEXTPNR_FLAGS = --85k --package CABGA381 --speed 8 --placer static
ROUTE_FLAGS = --router router1
PNR_TIMEOUT ?= 4h
SOURCES = $(shell grep -v '^\#' rtl/sources.f)
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: FORCE ci lint refmodel model-test script-test pins unit tb faults synth resets pack place pnr release io-timing model clean

ci: lint refmodel model-test script-test pins unit tb synth resets pack faults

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
$(BUILD)/%.sha: FORCE
	mkdir -p $(dir $@)
	cat $(INPUTS_$*) | sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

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

release:
	-$(MAKE) -k -j 4 $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/report.json)
	python3 scripts/pnr_summary.py $(BUILD)/pnr

model:
	@command -v rumur >/dev/null || { echo "make model: rumur not found" >&2; exit 1; }
	$(MAKE) -C formal/murphi BUILD=$(abspath $(BUILD))/murphi

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/place $(BUILD)/pnr
