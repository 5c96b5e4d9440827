# Tool commands

THREADS ?= 6

# Synthesis of one level: $(call synthesize,LEVEL)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -5 $(BUILD)/$(1)/synth.log; exit 1; }

# One layout stage of one level: $(call layout,LEVEL,STAGE)
# High effort runs more rounds of placement and repair. At normal effort the slice's repairs
# stopped 0.2 to 0.4 ns short after the tracker's event queue grew band S.
LAYOUT_EFFORT ?= high
layout = LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) laypnr -exit -no_init -no_splash -effort $(LAYOUT_EFFORT) -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log flow/$(2).tcl > /dev/null || { tail -5 $(BUILD)/$(1)/$(2).log; exit 1; }

# A timing view of a placed level at one corner: $(call timing_view,LEVEL,CORNER)
timing_view = LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) CORNER=$(2) laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/abstract_$(2).log flow/abstract.tcl > /dev/null || { tail -5 $(BUILD)/$(1)/abstract_$(2).log; exit 1; }

# Synthesis of one level in a copy of the sources that holds rtl/ and constraints/: $(call synthesize_in,LEVEL,FOLDER,OUT)
# OUT is an absolute path.
synthesize_in = cd $(2) && THREADS=$(THREADS) gatesyn $(CURDIR)/tools/synth.tcl $(1) $(3) > $(3)/synth.log 2>&1 || { tail -5 $(3)/synth.log; exit 1; }

# Metal-only change of a routed level: $(call eco_layout,LEVEL,BASE,BUILD)
# BASE holds the routed database and its global routes, BUILD/LEVEL takes the result.
eco_layout = LEVEL=$(1) BUILD=$(3) BASE_DB=$(2)/final.odb BASE_GUIDE=$(2)/groute.guide THREADS=$(THREADS) laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(3)/$(1)/eco.log flow/eco.tcl > /dev/null || { tail -5 $(3)/$(1)/eco.log; exit 1; }

# A timing view of a level in another build folder: $(call timing_view_in,LEVEL,CORNER,BUILD)
timing_view_in = LEVEL=$(1) BUILD=$(3) THREADS=$(THREADS) CORNER=$(2) laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(3)/$(1)/abstract_$(2).log flow/abstract.tcl > /dev/null || { tail -5 $(3)/$(1)/abstract_$(2).log; exit 1; }

# Simulation of a testbench file list: $(call simulate,FILELIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Four-state simulation with the kit's functional memory and cell models: $(call simulate_kit,FILELIST,TOP,SEED)
simulate_kit = poppy sim -f $(1) --top $(2) --seed $(3) -DFUNCTIONAL -nospecify --threads 1 --build-threads 1

# Tool versions
versions:
	gatesyn --version
	laypnr --version
	poppy --version
	eqcheck --version

# Flat timing of the top over the slices' netlists: $(call flat_timing,CORNER,MODE,CONSTRAINTS,FOLDER)
flat_timing = CORNER=$(1) MODE=$(2) CONSTRAINTS=$(3) FIGURES=$(4)/$(1)_$(2).txt BUILD=$(BUILD) \
  timeout 1800 laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(4)/$(1)_$(2).log scripts/flat_timing.tcl > /dev/null

# Equivalence of a level's netlist with its RTL: $(call equivalence,LEVEL,NETLIST,FOLDER,RESULT)
# The reference is written from the RTL, tsn_pkg first, with the slice as a black box at the top.
# Scan outputs leave both sides and scan_en is held low, because the chains stitched after synthesis
# change the netlist only under scan_en. Registers are free in mode replace, since the RTL's
# unreachable case defaults are x and the synthesis used them as don't care. The control rule is
# off, because the spare flops have no partner in the RTL and the top has two clocks.
comma := ,
EQUIVALENCE_LIBS = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach memory,$(MEMORIES),$(KIT)/lib/$(memory)_slow_1p08V_125C.lib)
EQUIVALENCE_RTL = rtl/tsn_pkg.sv $(filter-out rtl/tsn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQUIVALENCE_BOXES_tx_port =
EQUIVALENCE_BOXES_tsn_tx = --blackbox tx_port
EQUIVALENCE_CLOCKS_tx_port = core_clk
EQUIVALENCE_CLOCKS_tsn_tx = core_clk reg_clk
EQUIVALENCE_WALL = 1800
yaml_list = [$(subst ' ','$(comma) ',$(foreach item,$(1),'$(item)'))]

equivalence = rm -rf $(3) $(4) && mkdir -p $(3)/in && \
  echo "Writing the reference of $(1) from the RTL" && \
  gatesyn ref --top $(1) $(EQUIVALENCE_BOXES_$(1)) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(EQUIVALENCE_RTL) > $(3)/ref.log 2>&1 && \
  echo "Copying $(2) without its scan outputs" && \
  sed -e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' -e '/^    scan_out,$$/d' $(2) > $(3)/in/net.v && \
  printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" "liberty_files: $(call yaml_list,$(EQUIVALENCE_LIBS))" \
    "coarse_cells: true" "mode: replace" "golden_x: dont_care" "clock: $(call yaml_list,$(EQUIVALENCE_CLOCKS_$(1)))" \
    "constants: {scan_en: 0}" "control_rule: off" "threads: $(THREADS)" "budget_wall_s: $(EQUIVALENCE_WALL)" \
    "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(3)/job.yaml && \
  echo "Proving $(2) equal to the RTL" && \
  start=$$(date +%s) && \
  status=$$(cd -P $(3) && timeout $$(($(EQUIVALENCE_WALL) + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$?) && \
  { echo "Equivalence of $(1): $(2) against the RTL"; \
    grep -m 1 -o 'Verdict: .*' $(3)/eqcheck.out || echo "Verdict: none"; \
    echo "Exit $$status after $$(($$(date +%s) - start)) s"; \
    if [ "$$status" -eq 0 ]; then echo "EQUIVALENCE PASS"; else echo "EQUIVALENCE FAIL"; fi; } > $(4) && \
  cat $(4) && [ "$$status" -eq 0 ]

# Equivalence of each level's routed netlist, or of NETLIST, with its RTL
.PHONY: equivalence-tx_port equivalence-tsn_tx
equivalence-tx_port equivalence-tsn_tx: equivalence-%:
	$(call equivalence,$*,$(or $(NETLIST),$(BUILD)/$*/final.v),$(BUILD)/$*/equivalence,$(BUILD)/$*/equivalence.txt)

# Clock reference pins of a routed level at one corner: $(call handoff_reference,LEVEL,CORNER,BUILD,OUT)
handoff_reference = LEVEL=$(1) CORNER=$(2) BUILD=$(3) SLICE_VIEWS=$(HANDOFF_SLICE)/views OUT=$(4) THREADS=$(THREADS) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(4:.txt=.log) flow/handoff_sdc.tcl > /dev/null \
  || { tail -5 $(4:.txt=.log); exit 1; }

# The top's views for chip integration at one corner: $(call top_view,CORNER,FOLDER,SLICE_VIEWS,WORK)
# The slice's views are named apart, so that stepping B's top can be timed over its own slice.
top_view = mkdir -p $(2) $(4) && BUILD=$(BUILD) THREADS=$(THREADS) CORNER=$(1) VIEWS=$(2) SLICE_VIEWS=$(3) WORK=$(4) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(4)/top_view_$(1).log flow/top_abstract.tcl > /dev/null \
  || { tail -5 $(4)/top_view_$(1).log; exit 1; }
