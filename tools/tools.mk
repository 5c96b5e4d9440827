# Tool commands

THREADS ?= 6

# Synthesis of one level: $(call synthesize,LEVEL)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/synth.log 2>&1 || { tail -5 $(BUILD)/$(1)/synth.log; exit 1; }

# One layout stage of one level: $(call layout,LEVEL,STAGE)
layout = LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log flow/$(2).tcl > /dev/null || { tail -5 $(BUILD)/$(1)/$(2).log; exit 1; }

# A timing view of a placed level at one corner: $(call timing_view,LEVEL,CORNER)
timing_view = LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) CORNER=$(2) laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/abstract_$(2).log flow/abstract.tcl > /dev/null || { tail -5 $(BUILD)/$(1)/abstract_$(2).log; exit 1; }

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
