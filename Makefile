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

# Netlists come with the routed database
$(BUILD)/%/final.v $(BUILD)/%/final_pg.v: $(BUILD)/%/final.odb ;

$(BUILD)/tx_port/final.gds: $(BUILD)/tx_port/final.odb flow/gds.py
$(BUILD)/tsn_tx/final.gds: $(BUILD)/tsn_tx/final.odb $(BUILD)/tx_port/final.gds flow/gds.py

$(BUILD)/%/final.gds:
	$(PYTHON) flow/gds.py --def $(BUILD)/$*/final.def --tech $(KIT)/sg13g2.lyt --top $* --out $@ \
	  $(foreach file,$(call LEVEL_LEF,$*),--lef $(file)) $(foreach file,$(call LEVEL_GDS,$*),--gds $(file)) \
	  > $(BUILD)/$*/gds.log 2>&1 || { tail -5 $(BUILD)/$*/gds.log; exit 1; }

# Slice views for the top from the routed slice, one corner per session
$(BUILD)/tx_port/views/tx_port.lef $(BUILD)/tx_port/views/tx_port_slow.lib &: $(BUILD)/tx_port/final.odb $(BUILD)/tx_port/final.gds \
  flow/abstract.tcl flow/abstract_pins.py flow/setup.tcl flow/tx_port.tcl
	$(call timing_view,tx_port,slow)
	$(PYTHON) flow/abstract_pins.py --lef $(BUILD)/tx_port/views/tx_port.lef --gds $(BUILD)/tx_port/final.gds \
	  --map $(KIT)/sg13g2.map --top tx_port --spacing 0.21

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

SCAN_FOLDER ?= $(BUILD)

.PHONY: scan-flush-tx_port scan-flush-tsn_tx
scan-flush-tx_port scan-flush-tsn_tx: scan-flush-%:
	mkdir -p $(SCAN_FOLDER)/$*
	set -o pipefail; THREADS=$(THREADS) python3 scripts/scan_flush.py --top $* --out $(SCAN_FOLDER)/$*/scan_flush $(NETLIST_$*) 2>&1 | tee $(SCAN_FOLDER)/$*/scan_flush.txt

# Four-state check that no control output is unknown once the resets end
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_X_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  $(foreach size,256x48 256x64 512x64,$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  tb/reset_x_tb.sv

RESET_X_FOLDER ?= $(BUILD)/reset_x

reset-x-check:
	mkdir -p $(RESET_X_FOLDER)
	printf '%s\n' $(RESET_X_FILES) > $(RESET_X_FOLDER)/rtl.f
	set -o pipefail; $(call simulate_kit,$(RESET_X_FOLDER)/rtl.f,reset_x_tb,1) 2>&1 | tee $(RESET_X_FOLDER)/rtl.txt
	grep -q '^RESET X CHECK PASS' $(RESET_X_FOLDER)/rtl.txt

# Unit bench of the queue counter and ring base words in the descriptor cache
CACHE_WORDS_FOLDER ?= $(BUILD)/cache_words
CACHE_WORDS_FILES := rtl/tsn_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/port_csr.sv \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/clock_gate_cell.sv tb/cache_words_tb.sv

.PHONY: cache-words-bench
cache-words-bench:
	mkdir -p $(CACHE_WORDS_FOLDER)
	printf '%s\n' $(CACHE_WORDS_FILES) > $(CACHE_WORDS_FOLDER)/bench.f
	set -o pipefail; $(call simulate_kit,$(CACHE_WORDS_FOLDER)/bench.f,cache_words_tb,1) 2>&1 | tee $(CACHE_WORDS_FOLDER)/bench.txt
	test "$$(tail -n 1 $(CACHE_WORDS_FOLDER)/bench.txt)" = "BENCH PASS"

# The same check on the netlists, by default the routed ones
RESET_X_NETLISTS = $(NETLIST_tsn_tx)

reset-x-check-netlist:
	mkdir -p $(RESET_X_FOLDER)
	printf '%s\n' $(RESET_X_NETLISTS) $(filter-out rtl/%,$(RESET_X_FILES)) > $(RESET_X_FOLDER)/netlist.f
	set -o pipefail; $(call simulate_kit,$(RESET_X_FOLDER)/netlist.f,reset_x_tb,1) 2>&1 | tee $(RESET_X_FOLDER)/netlist.txt
	grep -q '^RESET X CHECK PASS' $(RESET_X_FOLDER)/netlist.txt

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

# Proofs of the mutation survivors
# Each case of proofs/cases.txt applies its patch to a copy of the RTL and proves the changed unit
# equal to the unchanged one, or, for a control, finds the cycle in which they differ. The
# summary passes when every case gives the verdict that it expects; a proof without an answer
# fails. Stepping B runs the same cases on its patched sources (mutant-proofs-b, further down).
PROOF_CASES := $(shell awk '!/^\#/ && NF {print $$1}' proofs/cases.txt)
PROOF_INPUTS := proofs/cases.txt $(wildcard proofs/*.patch) $(wildcard proofs/models/*.v) scripts/mutant_proof.py
PROOF_SECONDS ?= 1200

.PHONY: mutant-proofs mutant-proofs-b
mutant-proofs: $(BUILD)/proofs/summary.txt
	cat $<
	grep -q '^MUTANT PROOFS PASS' $<

# $(call mutant_proofs,SOURCES,FOLDER)
mutant_proofs = rm -rf $(2) && mkdir -p $(2) && failed=0 && \
  for case in $(PROOF_CASES); do \
    $(PYTHON) scripts/mutant_proof.py --case $$case --sources $(1) --out $(2)/$$case \
      --seconds $(PROOF_SECONDS) > $(2)/$$case.log 2>&1 || failed=$$((failed + 1)); \
    tail -n 1 $(2)/$$case.log | tee -a $(2)/summary.new; \
  done && \
  if [ $$failed -eq 0 ]; then echo "MUTANT PROOFS PASS" >> $(2)/summary.new; \
  else echo "MUTANT PROOFS FAIL: $$failed of $(words $(PROOF_CASES)) cases" >> $(2)/summary.new; fi && \
  mv $(2)/summary.new $(2)/summary.txt

$(BUILD)/proofs/summary.txt: $(PROOF_INPUTS) design.json $(wildcard rtl/*.sv)
	$(call mutant_proofs,.,$(BUILD)/proofs)

# Sign-off of both steppings from a clean build, then the project's own checks
# The two steppings' runs of a level go side by side, slices before tops, while the project's
# own checks run beside them; the hand-off views follow, so that their manifests name the runs.
# Every step runs, and the target fails at the end if any failed. SIGNOFF_FLAGS goes to each
# sign-off run: with --release, one clean build is judged against the release bars.
SIGNOFF_LOGS = $(BUILD)/signoff_logs
SIGNOFF_FLAGS ?=
OWN_CHECKS = check flat-timing reset-x-check reset-x-check-netlist cache-words-bench \
  $(foreach level,$(LEVELS),scan-flush-$(level) clock-report-$(level) equivalence-$(level)) \
  equivalence-tx_port_b flat-timing-b scan-flush-tx_port_b scan-flush-tsn_tx_b reset-x-check-b reset-x-check-netlist-b \
  mutant-proofs mutant-proofs-b xor-front

.PHONY: signoff
signoff:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(STEPB) $(SIGNOFF_LOGS)
	$(MAKE) gds stepb
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	( failed=0; \
	  for target in $(OWN_CHECKS); do \
	    echo "=== $$target"; $(MAKE) $$target || { failed=1; echo "=== $$target FAILED"; }; \
	  done; exit $$failed ) > $(SIGNOFF_LOGS)/own_checks.log 2>&1 & own=$$!; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 & first=$$!; \
	  signoff run signoff/$${level}_b.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$${level}_b.log 2>&1 & second=$$!; \
	  wait $$first || status=1; \
	  wait $$second || status=1; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$level.log $(SIGNOFF_LOGS)/$${level}_b.log; \
	done; \
	wait $$own; own_status=$$?; \
	[ $$own_status -eq 0 ] || status=1; \
	grep -E '^=== .*FAILED' $(SIGNOFF_LOGS)/own_checks.log; \
	echo "own checks: exit $$own_status"; \
	for stepping in A B; do \
	  $(MAKE) handoff handoff-sdc-check STEPPING=$$stepping > $(SIGNOFF_LOGS)/handoff_$$stepping.log 2>&1 || status=1; \
	  grep -E '^hand-off|^Wrote [0-9]+ entries' $(SIGNOFF_LOGS)/handoff_$$stepping.log; \
	done; \
	exit $$status

# Flat timing of the top over its slices' netlists, one session for each corner and mode
FLAT_CORNERS := slow fast typ
FLAT_MODES := func shift
FLAT_CONSTRAINTS ?= constraints/tsn_tx
FLAT_FOLDER = $(BUILD)/tsn_tx/flat_timing
FLAT_TABLE = $(BUILD)/tsn_tx/flat_timing.txt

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
	python3 scripts/flat_timing_table.py --folder $(FLAT_FOLDER) --out $(FLAT_TABLE) \
	  --corners $(FLAT_CORNERS) --modes $(FLAT_MODES)

# Hand-off views of one stepping, each level in a folder of its own
# Stepping B takes the slice of its metal-only change, with that slice's own views, and the
# top's unchanged layout with the changed slice's GDS merged in.
STEPPING ?= A
HANDOFF = $(BUILD)/handoff/$(STEPPING)
HANDOFF_SLICE_A = $(BUILD)/tx_port
HANDOFF_SLICE_B = $(BUILD)/stepb/tx_port
HANDOFF_SLICE = $(HANDOFF_SLICE_$(STEPPING))
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/, \
  $(level).gds $(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(level).v $(level)_pg.v func.sdc shift.sdc ports.sdc spare_map.txt))

# Sign-off reports behind each level, by stepping
SIGNOFF_REPORTS ?= build/signoff
SIGNOFF_NAMES_A := tx_port=tx_port tsn_tx=tsn_tx
SIGNOFF_NAMES_B := tx_port=tx_port_b tsn_tx=tsn_tx_b

ifeq ($(HANDOFF_SLICE),)
$(error STEPPING must be A or B, not $(STEPPING))
endif

.PHONY: handoff handoff-gds handoff-sdc-check xor-front
handoff: $(HANDOFF_VIEWS)
	$(PYTHON) scripts/manifest.py --folder $(HANDOFF) --stepping $(STEPPING) --out $(HANDOFF)/MANIFEST.json \
	  $(foreach pair,$(SIGNOFF_NAMES_$(STEPPING)),--signoff $(subst =,=$(SIGNOFF_REPORTS)/,$(pair))/report.json)

handoff-gds: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).gds)

# Copy the slice's layout, views, netlists and parasitics
$(HANDOFF)/tx_port/tx_port.gds: $(HANDOFF_SLICE)/final.gds
$(HANDOFF)/tx_port/tx_port.lef: $(HANDOFF_SLICE)/views/tx_port.lef
$(HANDOFF)/tx_port/tx_port.v: $(HANDOFF_SLICE)/final.v
$(HANDOFF)/tx_port/tx_port_pg.v: $(HANDOFF_SLICE)/final_pg.v
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/tx_port/tx_port_$(corner).lib: $(HANDOFF_SLICE)/views/tx_port_$(corner).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/tx_port/tx_port_$(corner).spef: $(HANDOFF_SLICE)/final_$(corner).spef))

# Copy the top's netlists and parasitics, which stepping B leaves as they are
$(HANDOFF)/tsn_tx/tsn_tx.v: $(BUILD)/tsn_tx/final.v
$(HANDOFF)/tsn_tx/tsn_tx_pg.v: $(BUILD)/tsn_tx/final_pg.v
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/tsn_tx/tsn_tx_$(corner).spef: $(BUILD)/tsn_tx/final_$(corner).spef))

# Copy the constraints by mode
$(foreach level,$(LEVELS),$(foreach name,func shift,$(eval $(HANDOFF)/$(level)/$(name).sdc: constraints/$(level)/$(name).sdc)))

# Write the port file with each clock's reference pin, by corner, from the routed level
# The flow's port file finds that pin with the sign-off's constraint script, which an integrator does not have.
HANDOFF_BUILD_tx_port = $(patsubst %/,%,$(dir $(HANDOFF_SLICE)))
HANDOFF_BUILD_tsn_tx = $(BUILD)
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/work/reference_$(level)_$(corner).txt: \
  $(HANDOFF_BUILD_$(level))/$(level)/final.odb flow/handoff_sdc.tcl constraints/$(level)/func.sdc constraints/$(level)/ports.sdc)))
$(HANDOFF)/work/reference_tx_port_%.txt:
	mkdir -p $(@D)
	$(call handoff_reference,tx_port,$*,$(HANDOFF_BUILD_tx_port),$@)

$(HANDOFF)/work/reference_tsn_tx_%.txt:
	mkdir -p $(@D)
	$(call handoff_reference,tsn_tx,$*,$(HANDOFF_BUILD_tsn_tx),$@)

$(foreach level,$(LEVELS),$(eval $(HANDOFF)/$(level)/ports.sdc: constraints/$(level)/ports.sdc scripts/handoff_sdc.py \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/work/reference_$(level)_$(corner).txt)))
$(foreach level,$(LEVELS),$(HANDOFF)/$(level)/ports.sdc):
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py --ports $< --out $@ $(foreach file,$(filter %.txt,$^),--reference $(file))

# Load the hand-off constraints of each level in a timing session with the kit alone
handoff-sdc-check: $(HANDOFF_VIEWS)
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),LEVEL=$(level) CORNER=$(corner) FOLDER=$(HANDOFF) \
	  sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl > $(HANDOFF)/work/sdc_check_$(level)_$(corner).log 2>&1 \
	  || { tail -8 $(HANDOFF)/work/sdc_check_$(level)_$(corner).log; exit 1; }; \
	  grep '^hand-off' $(HANDOFF)/work/sdc_check_$(level)_$(corner).log;))

$(HANDOFF)/tx_port/tx_port.gds $(HANDOFF)/tx_port/tx_port.lef $(HANDOFF)/tx_port/tx_port.v $(HANDOFF)/tx_port/tx_port_pg.v \
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tx_port/tx_port_$(corner).lib $(HANDOFF)/tx_port/tx_port_$(corner).spef $(HANDOFF)/tsn_tx/tsn_tx_$(corner).spef) \
$(HANDOFF)/tsn_tx/tsn_tx.v $(HANDOFF)/tsn_tx/tsn_tx_pg.v $(foreach level,$(LEVELS),$(foreach name,func shift,$(HANDOFF)/$(level)/$(name).sdc)):
	mkdir -p $(@D)
	cp $< $@

# Merge the top's GDS over the stepping's slice
ifeq ($(STEPPING),A)
$(HANDOFF)/tsn_tx/tsn_tx.gds: $(BUILD)/tsn_tx/final.gds
	mkdir -p $(@D)
	cp $< $@
else
$(HANDOFF)/tsn_tx/tsn_tx.gds: $(BUILD)/stepb/tsn_tx/final.gds
	mkdir -p $(@D)
	cp $< $@
endif

# Write the top's views over the stepping's slice views, one corner per session
HANDOFF_TOP_VIEW_INPUTS = $(BUILD)/tsn_tx/final.odb flow/top_abstract.tcl flow/tsn_tx.tcl \
  constraints/tsn_tx/func.sdc constraints/tsn_tx/ports.sdc

$(HANDOFF)/tsn_tx/tsn_tx.lef $(HANDOFF)/tsn_tx/tsn_tx_slow.lib &: $(HANDOFF_TOP_VIEW_INPUTS) $(HANDOFF_SLICE)/views/tx_port_slow.lib
	$(call top_view,slow,$(HANDOFF)/tsn_tx,$(HANDOFF_SLICE)/views,$(HANDOFF)/work)

$(HANDOFF)/tsn_tx/tsn_tx_typ.lib: $(HANDOFF_TOP_VIEW_INPUTS) $(HANDOFF_SLICE)/views/tx_port_typ.lib
	$(call top_view,typ,$(HANDOFF)/tsn_tx,$(HANDOFF_SLICE)/views,$(HANDOFF)/work)

$(HANDOFF)/tsn_tx/tsn_tx_fast.lib: $(HANDOFF_TOP_VIEW_INPUTS) $(HANDOFF_SLICE)/views/tx_port_fast.lib
	$(call top_view,fast,$(HANDOFF)/tsn_tx,$(HANDOFF_SLICE)/views,$(HANDOFF)/work)

# Map the spare cells of each routed level
HANDOFF_DEF_tx_port = $(HANDOFF_SLICE)/final.def
HANDOFF_DEF_tsn_tx = $(BUILD)/tsn_tx/final.def

$(foreach level,$(LEVELS),$(eval $(HANDOFF)/$(level)/spare_map.txt: $(HANDOFF_DEF_$(level)) scripts/spare_map.tcl scripts/pending.tcl))
$(foreach level,$(LEVELS),$(HANDOFF)/$(level)/spare_map.txt):
	mkdir -p $(@D) $(HANDOFF)/work
	set -o pipefail; LEVEL=$(notdir $(@D)) BUILD=$(BUILD) DEF=$< MAP=$@.new openroad -exit -no_init -no_splash scripts/spare_map.tcl 2>&1 \
	  | grep -v '^\[INFO' > $(HANDOFF)/work/spare_map_$(notdir $(@D)).log || { tail -12 $(HANDOFF)/work/spare_map_$(notdir $(@D)).log; exit 1; }
	mv $@.new $@

# Front-end XOR of both steppings' GDS at every level
# Both steppings must be built already: a missing GDS fails the check rather than building a layout.
XOR_THREADS ?= 3
XOR_FOLDER = $(BUILD)/xor_front
XOR_LAYOUTS = $(BUILD)/tx_port/final.gds $(BUILD)/tsn_tx/final.gds $(HANDOFF_SLICE_B)/final.gds $(BUILD)/stepb/tsn_tx/final.gds

xor-front:
	for layout in $(XOR_LAYOUTS); do \
	  [ -f $$layout ] || { echo "XOR FRONT FAIL: $$layout is not built"; exit 1; }; \
	done
	$(MAKE) STEPPING=A handoff-gds
	$(MAKE) STEPPING=B handoff-gds
	mkdir -p $(XOR_FOLDER)
	status=0; \
	for level in $(LEVELS); do \
	  echo "Front-end XOR of $$level, stepping A against stepping B"; \
	  $(PYTHON) scripts/xor_front.py --threads $(XOR_THREADS) $(BUILD)/handoff/A/$$level/$$level.gds \
	    $(BUILD)/handoff/B/$$level/$$level.gds 2>&1 | tee $(XOR_FOLDER)/$$level.txt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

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

# Stepping B synthesis, from the patched RTL with the slice's own constraints
# The layout does not use this netlist. It is the reference that the change is compared with
# and that the sign-off of stepping B reads.
$(STEPB)/tx_port/synth.v: $(STEPB_SRC)/patched constraints/tx_port/func.sdc constraints/tx_port/ports.sdc tools/synth.tcl
	mkdir -p $(STEPB)/tx_port
	rm -rf $(STEPB_SRC)/constraints
	cp -r constraints $(STEPB_SRC)/
	$(call synthesize_in,tx_port,$(STEPB_SRC),$(abspath $(STEPB)/tx_port))

# Register and cell differences between the two steppings' netlists
$(STEPB)/tx_port/synth_compare.txt: $(BUILD)/tx_port/synth.v $(STEPB)/tx_port/synth.v scripts/compare_netlists.py
	python3 scripts/compare_netlists.py --base $(BUILD)/tx_port/synth.v --changed $(STEPB)/tx_port/synth.v --out $@

$(STEPB)/tx_port/final_compare.txt: $(BUILD)/tx_port/final.v $(STEPB)/tx_port/final.odb scripts/compare_netlists.py
	python3 scripts/compare_netlists.py --base $(BUILD)/tx_port/final.v --changed $(STEPB)/tx_port/final.v \
	  --spares 'spare_*' --out $@

# Stepping B layout: the change of metal and vias on stepping A's routed slice
$(STEPB)/tx_port/final.odb: $(BUILD)/tx_port/final.odb flow/eco.tcl flow/setup.tcl flow/tx_port.tcl scripts/pending.tcl \
  constraints/tx_port/func.sdc
	mkdir -p $(STEPB)/tx_port
	$(call eco_layout,tx_port,$(BUILD)/tx_port,$(STEPB))

$(STEPB)/tx_port/final.gds: $(STEPB)/tx_port/final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(STEPB)/tx_port/final.def --tech $(KIT)/sg13g2.lyt --top tx_port --out $@ \
	  $(foreach file,$(call LEVEL_LEF,tx_port),--lef $(file)) $(foreach file,$(call LEVEL_GDS,tx_port),--gds $(file)) \
	  > $(STEPB)/tx_port/gds.log 2>&1 || { tail -5 $(STEPB)/tx_port/gds.log; exit 1; }

# Stepping B views, one corner per session
$(STEPB)/tx_port/views/tx_port.lef $(STEPB)/tx_port/views/tx_port_slow.lib &: $(STEPB)/tx_port/final.odb $(STEPB)/tx_port/final.gds \
  flow/abstract.tcl flow/abstract_pins.py flow/setup.tcl flow/tx_port.tcl
	$(call timing_view_in,tx_port,slow,$(STEPB))
	$(PYTHON) flow/abstract_pins.py --lef $(STEPB)/tx_port/views/tx_port.lef --gds $(STEPB)/tx_port/final.gds \
	  --map $(KIT)/sg13g2.map --top tx_port --spacing 0.21

$(STEPB)/tx_port/views/tx_port_%.lib: $(STEPB)/tx_port/final.odb flow/abstract.tcl flow/setup.tcl flow/tx_port.tcl
	$(call timing_view_in,tx_port,$*,$(STEPB))

# Spare map of stepping B, with what the change used and what is left
$(STEPB)/tx_port/spare_map.txt: $(STEPB)/tx_port/final.odb scripts/spare_map.tcl scripts/pending.tcl
	set -o pipefail; LEVEL=tx_port BUILD=$(STEPB) STAGE=final openroad -exit -no_init -no_splash scripts/spare_map.tcl 2>&1 \
	  | grep -v '^\[INFO' | tee $(STEPB)/tx_port/spare_map.log

.PHONY: stepb stepb-synth stepb-layout stepb-views stepb-compare equivalence-tx_port_b
stepb-synth: $(STEPB)/tx_port/synth.v $(STEPB)/tx_port/synth_compare.txt
stepb-layout: $(STEPB)/tx_port/final.gds $(STEPB)/tx_port/spare_map.txt
stepb-views: $(foreach corner,slow fast typ,$(STEPB)/tx_port/views/tx_port_$(corner).lib)
stepb-compare: $(STEPB)/tx_port/synth_compare.txt $(STEPB)/tx_port/final_compare.txt
stepb: stepb-synth stepb-layout stepb-views stepb-compare

# Equivalence of stepping B's routed netlist with the patched RTL
equivalence-tx_port_b: EQUIVALENCE_RTL = $(STEPB_SRC)/rtl/tsn_pkg.sv $(filter-out %/tsn_pkg.sv,$(sort $(wildcard $(STEPB_SRC)/rtl/*.sv)))
equivalence-tx_port_b: $(STEPB_SRC)/patched
	$(call equivalence,tx_port,$(or $(NETLIST),$(STEPB)/tx_port/final.v),$(STEPB)/tx_port/equivalence,$(STEPB)/tx_port/equivalence.txt)

# Stepping B's top: stepping A's routed top with the changed slice merged in
STEPB_TOP_LEF = $(filter-out $(BUILD)/tx_port/%,$(call LEVEL_LEF,tsn_tx)) $(STEPB)/tx_port/views/tx_port.lef
STEPB_TOP_GDS = $(filter-out $(BUILD)/tx_port/%,$(call LEVEL_GDS,tsn_tx)) $(STEPB)/tx_port/final.gds

# The top's routed DEF stands unchanged for stepping B, in a folder of its own
$(STEPB)/tsn_tx/final.def: $(BUILD)/tsn_tx/final.odb
	mkdir -p $(@D)
	cp $(BUILD)/tsn_tx/final.def $@

$(STEPB)/tsn_tx/final.gds: $(STEPB)/tsn_tx/final.def $(STEPB)/tx_port/final.gds $(STEPB)/tx_port/views/tx_port.lef flow/gds.py
	mkdir -p $(@D)
	$(PYTHON) flow/gds.py --def $(STEPB)/tsn_tx/final.def --tech $(KIT)/sg13g2.lyt --top tsn_tx --out $@ \
	  $(foreach file,$(STEPB_TOP_LEF),--lef $(file)) $(foreach file,$(STEPB_TOP_GDS),--gds $(file)) \
	  > $(STEPB)/tsn_tx/gds.log 2>&1 || { tail -5 $(STEPB)/tsn_tx/gds.log; exit 1; }

# The slice files that the hand-off of stepping B copies come with the change's layout
$(addprefix $(STEPB)/tx_port/,final.def $(foreach corner,slow typ fast,final_$(corner).spef)): $(STEPB)/tx_port/final.odb ;

# The mutation proofs on stepping B's patched sources
mutant-proofs-b: $(STEPB)/proofs/summary.txt
	cat $<
	grep -q '^MUTANT PROOFS PASS' $<

$(STEPB)/proofs/summary.txt: $(PROOF_INPUTS) $(STEPB_SRC)/patched
	$(call mutant_proofs,$(STEPB_SRC),$(STEPB)/proofs)

# The project's own checks on stepping B: flat timing, scan flush and the four-state checks
.PHONY: flat-timing-b scan-flush-tx_port_b scan-flush-tsn_tx_b reset-x-check-b reset-x-check-netlist-b
flat-timing-b: $(STEPB)/tx_port/final.odb
	SLICE=$(STEPB)/tx_port $(MAKE) flat-timing FLAT_FOLDER=$(STEPB)/flat_timing FLAT_TABLE=$(STEPB)/flat_timing.txt

scan-flush-tx_port_b: $(STEPB)/tx_port/final.odb
	$(MAKE) scan-flush-tx_port NETLIST=$(STEPB)/tx_port/final.v SCAN_FOLDER=$(STEPB)

scan-flush-tsn_tx_b: $(STEPB)/tx_port/final.odb
	$(MAKE) scan-flush-tsn_tx SLICE_NETLIST=$(STEPB)/tx_port/final.v SCAN_FOLDER=$(STEPB)

reset-x-check-b: $(STEPB_SRC)/patched
	$(MAKE) reset-x-check RESET_X_FOLDER=$(STEPB)/reset_x \
	  RESET_X_FILES="$(patsubst rtl/%,$(STEPB_SRC)/rtl/%,$(RESET_X_FILES))"

reset-x-check-netlist-b: $(STEPB)/tx_port/final.odb
	$(MAKE) reset-x-check-netlist RESET_X_FOLDER=$(STEPB)/reset_x SLICE_NETLIST=$(STEPB)/tx_port/final.v

.PHONY: stepb-top
stepb-top: $(STEPB)/tsn_tx/final.gds
stepb: stepb-top
