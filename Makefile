# Transmit scheduler implementation

BUILD ?= build
LEVELS := tx_port tsn_tx
RTL := $(wildcard rtl/*.sv)
VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORIES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include model/model.mk

# Keep every stage's database
.SECONDARY:

.PHONY: all synth floorplan place cts groute route gds views pictures reports check ci-flow check-floorplan versions clean

all: place pictures reports check

# Synthesis
synth: $(foreach level,$(LEVELS),synth-$(level))

$(BUILD)/%/synth.v: $(RTL) constraints/%/func.sdc constraints/%/ports.sdc tools/synth.tcl
	mkdir -p $(BUILD)/$*
	$(call synthesize,$*)

# Layout stages, each from the database of the one before
FLOW_COMMON := flow/setup.tcl flow/outline.tcl flow/%.tcl

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl $(FLOW_COMMON) constraints/%/func.sdc
	$(call layout,$*,floorplan)

$(BUILD)/%/scan.odb: $(BUILD)/%/floorplan.odb flow/scan.tcl $(FLOW_COMMON)
	$(call layout,$*,scan)

$(BUILD)/%/grid.odb: $(BUILD)/%/scan.odb flow/grid.tcl $(FLOW_COMMON)
	$(call layout,$*,grid)

$(BUILD)/%/placed.odb: $(BUILD)/%/grid.odb flow/place.tcl flow/spares.tcl flow/stitch.tcl $(FLOW_COMMON) constraints/%/func.sdc
	$(call layout,$*,place)

# The tree is built at the slow corner alone, so that it allows for the slices' insertion delay
# of their slow views, not of the fast ones that a session with both corners would mix in
$(BUILD)/%/cts.odb: export CORNER := slow
$(BUILD)/%/cts.odb: $(BUILD)/%/placed.odb flow/cts.tcl $(FLOW_COMMON) constraints/%/func.sdc
	$(call layout,$*,cts)

$(BUILD)/%/groute.odb: $(BUILD)/%/cts.odb flow/groute.tcl $(FLOW_COMMON) constraints/%/func.sdc
	$(call layout,$*,groute)

$(BUILD)/%/final.odb: $(BUILD)/%/groute.odb flow/route.tcl scripts/pending.tcl $(FLOW_COMMON) constraints/%/func.sdc
	$(call layout,$*,route)

# The placed report is of the slow corner alone
$(BUILD)/%/timing.rpt: export CORNER := slow
$(BUILD)/%/timing.rpt: $(BUILD)/%/placed.odb flow/report.tcl $(FLOW_COMMON)
	$(call layout,$*,report)

# GDS merge of a routed level, with the slices' own GDS at the top
LEVEL_GDS = $(KIT)/gds/sg13g2_stdcell.gds $(foreach memory,$(MEMORIES),$(KIT)/gds/$(memory).gds) \
  $(if $(filter tsn_tx,$(1)),$(BUILD)/tx_port/final.gds)
LEVEL_LEF = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(foreach memory,$(MEMORIES),$(KIT)/lef/$(memory).lef) \
  $(if $(filter tsn_tx,$(1)),$(BUILD)/tx_port/views/tx_port.lef)

$(BUILD)/tx_port/final.gds: $(BUILD)/tx_port/final.odb flow/gds.py
$(BUILD)/tsn_tx/final.gds: $(BUILD)/tsn_tx/final.odb $(BUILD)/tx_port/final.gds flow/gds.py

$(BUILD)/%/final.gds:
	$(PYTHON) flow/gds.py --def $(BUILD)/$*/final.def --tech $(KIT)/sg13g2.lyt --top $* --out $@ \
	  $(foreach file,$(call LEVEL_LEF,$*),--lef $(file)) $(foreach file,$(call LEVEL_GDS,$*),--gds $(file)) \
	  > $(BUILD)/$*/gds.log 2>&1 || { tail -5 $(BUILD)/$*/gds.log; exit 1; }

# Slice views for the top from the routed slice, one corner per session
$(BUILD)/tx_port/views/tx_port.lef $(BUILD)/tx_port/views/tx_port_slow.lib &: $(BUILD)/tx_port/final.odb flow/abstract.tcl flow/setup.tcl flow/tx_port.tcl
	$(call timing_view,tx_port,slow)

$(BUILD)/tx_port/views/tx_port_fast.lib: $(BUILD)/tx_port/final.odb flow/abstract.tcl flow/setup.tcl flow/tx_port.tcl
	$(call timing_view,tx_port,fast)

$(BUILD)/tx_port/views/tx_port_typ.lib: $(BUILD)/tx_port/final.odb flow/abstract.tcl flow/setup.tcl flow/tx_port.tcl
	$(call timing_view,tx_port,typ)

views: $(foreach corner,slow fast typ,$(BUILD)/tx_port/views/tx_port_$(corner).lib)

$(BUILD)/tsn_tx/floorplan.odb: $(BUILD)/tx_port/views/tx_port.lef $(BUILD)/tx_port/views/tx_port_slow.lib $(BUILD)/tx_port/views/tx_port_fast.lib

floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
groute: $(foreach level,$(LEVELS),groute-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) views

# Targets by level
define level_targets
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) gds-$(1) check-$(1) spares-$(1) clock-report-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/placed.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
groute-$(1): $(BUILD)/$(1)/groute.odb $(BUILD)/$(1)/groute.png
route-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
check-$(1): $(BUILD)/$(1)/placed.odb scripts/check_floorplan.tcl scripts/pending.tcl
	set -o pipefail; LEVEL=$(1) BUILD=$(BUILD) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/$(1)/check_floorplan.txt
spares-$(1): $(BUILD)/$(1)/placed.odb scripts/spare_map.tcl scripts/pending.tcl
	set -o pipefail; LEVEL=$(1) BUILD=$(BUILD) STAGE=placed openroad -exit -no_init -no_splash scripts/spare_map.tcl 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/$(1)/spare_map.log
clock-report-$(1): $(BUILD)/$(1)/cts.odb scripts/clock_report.tcl
	set -o pipefail; LEVEL=$(1) BUILD=$(BUILD) STAGE=cts openroad -exit -no_init -no_splash scripts/clock_report.tcl 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/$(1)/clock_report.log
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# Pictures of the placed levels
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.png)

$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb flow/picture.tcl
	LEVEL=$* BUILD=$(BUILD) $(VIEWER) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1

$(BUILD)/%/groute.png: $(BUILD)/%/groute.odb flow/picture.tcl
	LEVEL=$* BUILD=$(BUILD) STAGE=groute $(VIEWER) flow/picture.tcl > $(BUILD)/$*/picture_groute.log 2>&1

# Area by unit and cell class, from the scan netlist that placement starts from to the routed layout
# The top counts its slices flat from the slice's own report.
.PHONY: area-report
area-report: $(foreach level,$(LEVELS),$(BUILD)/$(level)/area_report.txt)

$(BUILD)/tsn_tx/area_report.txt: $(BUILD)/tx_port/area_report.txt

$(BUILD)/%/area_report.txt: $(BUILD)/%/scan.def $(BUILD)/%/placed.def $(BUILD)/%/final.def scripts/area_report.py
	$(PYTHON) scripts/area_report.py --level $* $(foreach file,$(call LEVEL_LEF,$*),--lef $(file)) \
	  --start $(BUILD)/$*/scan.def --placed $(BUILD)/$*/placed.def --routed $(BUILD)/$*/final.def \
	  $(if $(filter tsn_tx,$*),--block tx_port=$(BUILD)/tx_port/area_report.json) \
	  --json $(BUILD)/$*/area_report.json --out $@ > $(BUILD)/$*/area_report.log 2>&1 || { tail -5 $(BUILD)/$*/area_report.log; exit 1; }
	cat $@

# Reports and floorplan checks
reports: $(foreach level,$(LEVELS),$(BUILD)/$(level)/timing.rpt)

check: $(foreach level,$(LEVELS),check-$(level) spares-$(level))

# Scan chain flush of a level's netlist, by default the routed one
# The top's slice copies are simulated from the slice's own netlist.
NETLIST_tx_port = $(or $(NETLIST),$(BUILD)/tx_port/final.v)
NETLIST_tsn_tx = $(or $(NETLIST),$(BUILD)/tsn_tx/final.v) $(or $(SLICE_NETLIST),$(BUILD)/tx_port/final.v)

.PHONY: scan-flush-tx_port scan-flush-tsn_tx
scan-flush-tx_port scan-flush-tsn_tx: scan-flush-%:
	set -o pipefail; THREADS=$(THREADS) python3 scripts/scan_flush.py --top $* --out $(BUILD)/$*/scan_flush $(NETLIST_$*) 2>&1 | tee $(BUILD)/$*/scan_flush.txt

# Four-state check that no control output is unknown once the resets end
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_X_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  $(foreach size,256x48 256x64 512x64,$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  tb/reset_x_tb.sv

reset-x-check:
	mkdir -p $(BUILD)/reset_x
	printf '%s\n' $(RESET_X_FILES) > $(BUILD)/reset_x/rtl.f
	set -o pipefail; $(call simulate_kit,$(BUILD)/reset_x/rtl.f,reset_x_tb,1) 2>&1 | tee $(BUILD)/reset_x/rtl.txt
	grep -q '^RESET X CHECK PASS' $(BUILD)/reset_x/rtl.txt

# The same check on the netlists, by default the routed ones
RESET_X_NETLISTS = $(NETLIST_tsn_tx)

reset-x-check-netlist:
	mkdir -p $(BUILD)/reset_x
	printf '%s\n' $(RESET_X_NETLISTS) $(filter-out rtl/%,$(RESET_X_FILES)) > $(BUILD)/reset_x/netlist.f
	set -o pipefail; $(call simulate_kit,$(BUILD)/reset_x/netlist.f,reset_x_tb,1) 2>&1 | tee $(BUILD)/reset_x/netlist.txt
	grep -q '^RESET X CHECK PASS' $(BUILD)/reset_x/netlist.txt

# Steps as the continuous integration names them
ci-flow: gds views reports pictures
check-floorplan: check

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# Documents, each built to HTML to catch markup faults
DOCS := $(wildcard doc/*.rst) README.rst
docs:
	mkdir -p $(BUILD)/doc
	for file in $(DOCS); do \
	  python3 -m docutils --halt=warning $$file $(BUILD)/doc/$$(basename $$file .rst).html || exit 1; \
	done

# Supply feed points of the routed levels for the IR-drop check, committed in signoff/
# The chip's TopMetal2 straps run east-west 150 um apart and land on every TopMetal1 strap.
FEED_PITCH := 150
.PHONY: power-sources
power-sources: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
	for level in $(LEVELS); do \
	  python3 scripts/power_sources.py --def $(BUILD)/$$level/final.def --pitch $(FEED_PITCH) \
	    --out signoff/$$level.power.toml || exit 1; \
	done

# Checks of every landing
ci:
	scripts/ci_checks.sh

# Sign-off of every level from a clean build, slice first, then the project's own checks
# Every step runs, and the target fails at the end if any of them failed.
.PHONY: signoff
signoff:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
	$(MAKE) gds
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) || status=1; \
	done; \
	for target in check flat-timing reset-x-check reset-x-check-netlist \
	  $(foreach level,$(LEVELS),scan-flush-$(level) clock-report-$(level) equivalence-$(level)); do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

# Flat timing of the top over its slices' netlists, one session for each corner and mode
FLAT_CORNERS := slow fast typ
FLAT_MODES := func shift
FLAT_CONSTRAINTS ?= constraints/tsn_tx
FLAT_FOLDER = $(BUILD)/tsn_tx/flat_timing

.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT_FOLDER)
	mkdir -p $(FLAT_FOLDER)
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    echo "Flat timing at the $$corner corner in $$mode mode"; \
	    $(call flat_timing,$${corner},$${mode},$(FLAT_CONSTRAINTS),$(FLAT_FOLDER)); \
	    status=$$?; \
	    echo "$$corner $$mode $$status" >> $(FLAT_FOLDER)/sessions.txt; \
	    grep -h 'Setup WNS' $(FLAT_FOLDER)/$${corner}_$$mode.log || echo "  no totals, exit $$status"; \
	  done; \
	done
	python3 scripts/flat_timing_table.py --folder $(FLAT_FOLDER) --out $(BUILD)/tsn_tx/flat_timing.txt \
	  --corners $(FLAT_CORNERS) --modes $(FLAT_MODES)

# Stepping B sources
# The RTL, testbench, model and tests of stepping A are copied and every patch of eco/ is applied
# in name order. A patch that does not apply exactly stops the build, and stepping A's own files
# stay as they are, so that make still rebuilds its database.
STEPB := $(BUILD)/stepb
STEPB_SRC := $(STEPB)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
STEPB_INPUTS := design.json $(shell find rtl tb model tests designs -type f -not -path '*/__pycache__/*')

.PHONY: stepb-src stepb-bench stepb-tests

stepb-src: $(STEPB_SRC)/patched

$(STEPB_SRC)/patched: $(ECO_PATCHES) $(STEPB_INPUTS)
	rm -rf $(STEPB_SRC)
	mkdir -p $(STEPB_SRC)
	cp -r rtl tb model tests designs design.json $(STEPB_SRC)/
	find $(STEPB_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(STEPB_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# Testbench runs of stepping B
# The design file names the patched sources under build/stepb/src, read here from STEPB_SRC.
# Each run gets the bench's defines and the clock period as the sign-off bench adds them, and
# passes on a last line of BENCH PASS.
STEPB_DESIGN := designs/tx_port_b.json
STEPB_BENCH := $(STEPB)/bench
STEPB_MEMORIES := $(foreach size,256x48 256x64 512x64,$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

stepb-bench: $(STEPB_SRC)/patched $(STEPB_DESIGN)
	rm -rf $(STEPB_BENCH)
	mkdir -p $(STEPB_BENCH)
	python3 -c "import json, sys; design = json.load(open('$(STEPB_DESIGN)')); \
	  files = design['files'] + design['bench']['files']; \
	  print('\n'.join(name.replace('build/stepb/src/', '$(STEPB_SRC)/', 1) for name in files)); \
	  print('\n'.join('-D' + name for name in design['bench'].get('defines', []))); \
	  print('--timescale', design['bench']['timescale'])" > $(STEPB_BENCH)/design.f
	printf '%s\n' $(STEPB_MEMORIES) $(STEPB_SRC)/tb/clock_gate_cell.sv >> $(STEPB_BENCH)/design.f
	python3 -c "import json; design = json.load(open('$(STEPB_DESIGN)')); \
	  print('\n'.join(design['bench']['plusargs']))" > $(STEPB_BENCH)/runs.txt
	period=$$(python3 -c "import json; print(json.load(open('$(STEPB_DESIGN)'))['clocks'][0]['period_ns'])"); \
	top=$$(python3 -c "import json; print(json.load(open('$(STEPB_DESIGN)'))['bench']['top'])"); \
	failed=0; total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  total=$$((total + 1)); \
	  { cat $(STEPB_BENCH)/design.f; printf '%s\n' $$plusargs "+period_ns=$$period"; } > $(STEPB_BENCH)/$$name.f; \
	  $(call simulate_kit,$(STEPB_BENCH)/$$name.f,$$top,1) > $(STEPB_BENCH)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(STEPB_BENCH)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (exit $$status, $$(tail -n 1 $(STEPB_BENCH)/$$name.log))"; failed=$$((failed + 1)); \
	  fi; \
	done < $(STEPB_BENCH)/runs.txt; \
	echo "Stepping B testbench: $$((total - failed)) of $$total runs passed"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]

# Model tests of stepping B
stepb-tests: $(STEPB_SRC)/patched
	cd $(STEPB_SRC) && python3 -m pytest -q -p no:cacheprovider tests
