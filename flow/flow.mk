# a trial builds in a folder of its own: make groute FLOW_BUILD=build/trials/NAME
FLOW_BUILD ?= build/flow
export FLOW_BUILD
# the outline, one of those in flow/common.tcl
FLOW_DEFAULT_OUTLINE := 1.0
FLOW_OUTLINE ?= $(FLOW_DEFAULT_OUTLINE)
export FLOW_OUTLINE
# the clock tree's settings, one of those in flow/cts.tcl: 1.0 is release
# 1.0's tree
FLOW_TREE ?= 1.0
export FLOW_TREE
# a seed for global routing, only to measure how far its results spread
FLOW_GROUTE_SEED ?=
export FLOW_GROUTE_SEED
FLOW_VIEWS := build/flowtmp
FLOW_ORFS := $(FLOW_BUILD)/orfs
FLOW_NETLIST := $(FLOW_ORFS)/results/sky130hd/drv/base/1_2_yosys.v
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
# the stages read the flow's own mode of drv.sdc; the mode files add what
# only sign-off and the hand-off views read
FLOW_SDC := constraints/drv.sdc
FLOW_MODE_SDC := constraints/drv_func.sdc constraints/drv_shift.sdc
FLOW_THREADS ?= 8
export FLOW_THREADS
FLOW_SRAMS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_MACRO_VIEWS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_VIEWS)/$(sram).lef $(FLOW_VIEWS)/$(sram).lib)

# save_image needs a display platform, and the offscreen one serves
FLOW_OPENROAD := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# stage inputs, by content
FLOW_INPUTS_views := flow/macro_views.py \
    $(foreach sram,$(FLOW_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(sram).lef \
        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib \
        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/spice/$(sram).spice)
FLOW_INPUTS_synth := $(FLOW_RTL) flow/config.mk $(FLOW_MACRO_VIEWS)
FLOW_INPUTS_floorplan := $(FLOW_BUILD)/1_synth.v flow/common.tcl flow/floorplan.tcl $(FLOW_SDC) $(FLOW_BUILD)/settings/outline
FLOW_INPUTS_pdn := $(FLOW_BUILD)/floorplan.odb flow/common.tcl flow/pdn.tcl
FLOW_INPUTS_tap := $(FLOW_BUILD)/pdn.odb flow/common.tcl flow/tap.tcl
FLOW_INPUTS_scan := $(FLOW_BUILD)/tap.odb flow/common.tcl flow/scan.tcl $(FLOW_SDC)
FLOW_INPUTS_place := $(FLOW_BUILD)/scan.odb flow/common.tcl flow/place.tcl $(FLOW_SDC)
FLOW_INPUTS_stitch := $(FLOW_BUILD)/place.odb flow/common.tcl flow/stitch.tcl $(FLOW_SDC)
FLOW_INPUTS_cts := $(FLOW_BUILD)/stitch.odb flow/common.tcl flow/cts.tcl flow/clock_balance.tcl $(FLOW_SDC) \
    $(FLOW_BUILD)/settings/tree
FLOW_INPUTS_groute := $(FLOW_BUILD)/cts.odb flow/common.tcl flow/groute.tcl flow/clock_balance.tcl $(FLOW_SDC) \
    $(FLOW_BUILD)/settings/groute_seed $(FLOW_BUILD)/settings/tree
FLOW_INPUTS_droute := $(FLOW_BUILD)/groute.odb flow/common.tcl flow/droute.tcl flow/clock_guides.tcl $(FLOW_SDC)
FLOW_INPUTS_route := $(FLOW_BUILD)/droute.odb flow/common.tcl flow/route.tcl flow/clock_guides.tcl $(FLOW_SDC)
FLOW_INPUTS_image := $(FLOW_BUILD)/place.odb flow/image.tcl
FLOW_INPUTS_trim := $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/trim/ss_100C_1v60.spef $(FLOW_BUILD)/trim/ff_n40C_1v95.spef \
    $(FLOW_MACRO_VIEWS) flow/common.tcl flow/net_names.tcl flow/reroute.tcl flow/clock_guides.tcl flow/trim.tcl $(FLOW_SDC) \
    flow/extract.tcl $(FLOW_RCX_RULES_max) $(FLOW_RCX_RULES_min) $(FLOW_KIT_TECH_LEF) $(FLOW_BUILD)/settings/tree
FLOW_INPUTS_close := $(FLOW_BUILD)/trim.odb $(FLOW_BUILD)/close/ss_100C_1v60.spef $(FLOW_BUILD)/close/ff_n40C_1v95.spef \
    $(FLOW_MACRO_VIEWS) flow/common.tcl flow/net_names.tcl flow/reroute.tcl flow/eco.tcl $(FLOW_SDC) \
    flow/extract.tcl $(FLOW_RCX_RULES_max) $(FLOW_RCX_RULES_min) $(FLOW_KIT_TECH_LEF)

.PHONY: synth floorplan pdn tap scan place stitch cts groute droute route trim close route-image check-floorplan check-clock groute-trial flow-force

# a stamp changes only when the content of an input does, so that a stage
# reruns on a changed input and not on a touched one. A stage of another
# revision gives its own build folder and inputs.
define flow_stamp
$(or $(2),$(FLOW_BUILD))/stamps/$(1).md5: $(or $(3),$(FLOW_INPUTS_$(1))) flow-force
	@mkdir -p $$(@D)
	@md5sum $(or $(3),$(FLOW_INPUTS_$(1))) | cmp -s - $$@ || md5sum $(or $(3),$(FLOW_INPUTS_$(1))) > $$@
endef
$(foreach stage,views synth floorplan pdn tap scan place stitch cts groute droute route image trim close,$(eval $(call flow_stamp,$(stage))))

flow-force:

# settings that stages read from the environment, kept as files that change
# only with their value
$(FLOW_BUILD)/settings/outline: flow-force
	@mkdir -p $(@D)
	@echo "$(FLOW_OUTLINE)" | cmp -s - $@ || echo "$(FLOW_OUTLINE)" > $@
$(FLOW_BUILD)/settings/tree: flow-force
	@mkdir -p $(@D)
	@echo "$(FLOW_TREE)" | cmp -s - $@ || echo "$(FLOW_TREE)" > $@
$(FLOW_BUILD)/settings/groute_seed: flow-force
	@mkdir -p $(@D)
	@echo "$(FLOW_GROUTE_SEED)" | cmp -s - $@ || echo "$(FLOW_GROUTE_SEED)" > $@

$(FLOW_MACRO_VIEWS) &: $(FLOW_BUILD)/stamps/views.md5
	python3 flow/macro_views.py $(PDK_ROOT) $(FLOW_VIEWS)

synth: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/1_synth.v: $(FLOW_NETLIST)
	cp $< $@
$(FLOW_NETLIST): $(FLOW_BUILD)/stamps/synth.md5
	@test -n "$(FLOW_RTL)" || { echo "synth: no RTL in rtl/"; exit 1; }
	rm -rf $(FLOW_ORFS)
	mkdir -p $(FLOW_BUILD)/log
	/usr/bin/time -f "synth: %e s" $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	    WORK_HOME=$(FLOW_ORFS) VERILOG_FILES="$(abspath $(FLOW_RTL))" synth > $(FLOW_BUILD)/log/synth.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/log/synth.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/log/synth.log

define flow_stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/stamps/$(1).md5
	@mkdir -p $(FLOW_BUILD)/log
	/usr/bin/time -f "$(1): %e s" $(FLOW_OPENROAD) flow/$(1).tcl > $(FLOW_BUILD)/log/$(1).log 2>&1 \
	    || { rm -f $$@; tail -30 $(FLOW_BUILD)/log/$(1).log; exit 1; }
	@grep -h "^$(1):\|^timing:\|^floorplan:\|^groute:\|^droute:\|^route:\|^cts:\|^balance:\|^place:" $(FLOW_BUILD)/log/$(1).log
endef
$(foreach stage,floorplan pdn tap scan place stitch cts groute droute route,$(eval $(call flow_stage,$(stage))))

floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
tap: $(FLOW_BUILD)/tap.odb
scan: $(FLOW_BUILD)/scan.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.png
stitch: $(FLOW_BUILD)/stitch.odb
cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/groute.odb
droute: $(FLOW_BUILD)/droute.odb
route: $(FLOW_BUILD)/route.odb
trim: $(FLOW_BUILD)/trim.odb
close: $(FLOW_BUILD)/close.odb

# extraction of a routed database with the kit's rules of one RC corner:
# arguments database, SPEF, corner (max, min or nom)
FLOW_RCX_RULES_max := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
FLOW_RCX_RULES_min := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
FLOW_RCX_RULES_nom := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
FLOW_KIT_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
define flow_extract
$(call flow_stamp,$(basename $(notdir $(2))),$(patsubst %/,%,$(dir $(2))),$(1) flow/common.tcl flow/net_names.tcl flow/extract.tcl $(FLOW_RCX_RULES_$(3)) $(FLOW_KIT_TECH_LEF))
$(2): $(dir $(2))stamps/$(basename $(notdir $(2))).md5
	@mkdir -p $(dir $(2))log
	/usr/bin/time -f "extract $(2): %e s" env EXTRACT_DB=$(1) EXTRACT_RULES=$(FLOW_RCX_RULES_$(3)) EXTRACT_SPEF=$$@ \
	    $(FLOW_OPENROAD) flow/extract.tcl > $(dir $(2))log/$(basename $(notdir $(2))).log 2>&1 \
	    || { rm -f $$@; tail -30 $(dir $(2))log/$(basename $(notdir $(2))).log; exit 1; }
endef
# the slow corner is timed with the maximum RC and the fast with the minimum
$(eval $(call flow_extract,$(FLOW_BUILD)/route.odb,$(FLOW_BUILD)/trim/ss_100C_1v60.spef,max))
$(eval $(call flow_extract,$(FLOW_BUILD)/route.odb,$(FLOW_BUILD)/trim/ff_n40C_1v95.spef,min))
$(eval $(call flow_extract,$(FLOW_BUILD)/trim.odb,$(FLOW_BUILD)/close/ss_100C_1v60.spef,max))
$(eval $(call flow_extract,$(FLOW_BUILD)/trim.odb,$(FLOW_BUILD)/close/ff_n40C_1v95.spef,min))

# the clock tree's repeaters on the routed wires
$(FLOW_BUILD)/trim.odb: $(FLOW_BUILD)/stamps/trim.md5
	@mkdir -p $(FLOW_BUILD)/log
	/usr/bin/time -f "trim: %e s" env FLOW_RCX_MAX=$(FLOW_RCX_RULES_max) FLOW_RCX_MIN=$(FLOW_RCX_RULES_min) \
	    $(FLOW_OPENROAD) flow/trim.tcl > $(FLOW_BUILD)/log/trim.log 2>&1 \
	    || { rm -f $@; tail -30 $(FLOW_BUILD)/log/trim.log; exit 1; }
	@grep -a "^trim:" $(FLOW_BUILD)/log/trim.log | grep -v " out, its loads" || true

# the last repairs of the base, on its routed wires
$(FLOW_BUILD)/close.odb: $(FLOW_BUILD)/stamps/close.md5
	@mkdir -p $(FLOW_BUILD)/log
	/usr/bin/time -f "close: %e s" env ECO_REVISION=drv FLOW_RCX_MAX=$(FLOW_RCX_RULES_max) FLOW_RCX_MIN=$(FLOW_RCX_RULES_min) \
	    $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/log/close.log 2>&1 \
	    || { rm -f $@; tail -30 $(FLOW_BUILD)/log/close.log; exit 1; }
	@grep -h "^eco:\|^timing:\|^hold:\|^transition:" $(FLOW_BUILD)/log/close.log

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/stamps/image.md5
	$(FLOW_OPENROAD) flow/image.tcl > $(FLOW_BUILD)/log/image.log 2>&1 || { tail -30 $(FLOW_BUILD)/log/image.log; exit 1; }

route-image: $(FLOW_BUILD)/close.odb
	env IMAGE_STAGE=close $(FLOW_OPENROAD) flow/image.tcl > $(FLOW_BUILD)/log/route_image.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/log/route_image.log; exit 1; }

check-floorplan: $(FLOW_BUILD)/stitch.odb
	env CHECK_DB=$(FLOW_BUILD)/stitch.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

check-clock: $(FLOW_BUILD)/cts.odb
	env CHECK_DB=$(FLOW_BUILD)/cts.odb $(FLOW_OPENROAD) scripts/check_clock.tcl

# an outline trial's figures after the global-route stage: setup after the
# stage's repair, overflow that the clock guides add, and the clock tree
# after the stage's balance (outline study)
groute-trial: $(FLOW_BUILD)/groute.odb
	$(FLOW_OPENROAD) scripts/groute_trial.tcl > $(FLOW_BUILD)/log/groute_trial.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/log/groute_trial.log; exit 1; }
	-env CHECK_DB=$(FLOW_BUILD)/groute.odb $(FLOW_OPENROAD) scripts/check_clock.tcl > $(FLOW_BUILD)/log/groute_clock.log 2>&1
	python3 scripts/guide_overflow.py $(FLOW_BUILD)/trial/capacity.txt $(FLOW_BUILD)/trial/before.guide \
	    $(FLOW_BUILD)/trial/after.guide > $(FLOW_BUILD)/log/guide_overflow.log
	@grep -h "^floorplan:" $(FLOW_BUILD)/log/floorplan.log
	@grep -h "^Total \|^met[1-4] .*%.*/" $(FLOW_BUILD)/log/groute.log | head -5
	@grep -h "^timing:\|^groute:" $(FLOW_BUILD)/log/groute.log
	@grep -h "^timing:\|^groute_trial:" $(FLOW_BUILD)/log/groute_trial.log
	@grep -h "^clk:\|^ring_clk:" $(FLOW_BUILD)/log/groute_clock.log || { echo "groute-trial: no clock figures"; exit 1; }
	@cat $(FLOW_BUILD)/log/guide_overflow.log
