HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
HANDOFF_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_SRAM_LIBS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_VIEWS)/$(sram).lib)

HANDOFF_LAYOUT := $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v \
    $(FLOW_BUILD)/6_final_pg.v $(HANDOFF)/drv_top.lef $(HANDOFF)/drv_top.spef
HANDOFF_MODELS := $(HANDOFF)/drv_top_slow.lib $(HANDOFF)/drv_top_fast.lib
HANDOFF_SDC := $(HANDOFF)/drv_func.sdc $(HANDOFF)/drv_shift.sdc

HANDOFF_LEFS := $(HANDOFF_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(HANDOFF_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
    $(foreach sram,$(FLOW_SRAMS),$(FLOW_VIEWS)/$(sram).lef)
HANDOFF_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $(foreach sram,$(FLOW_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

# stage inputs, by content
FLOW_INPUTS_final := $(FLOW_BUILD)/route.odb flow/common.tcl flow/final.tcl $(FLOW_SDC) $(FLOW_MODE_SDC) \
    $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_VIEW_INPUTS := $(FLOW_BUILD)/6_final.odb $(HANDOFF)/drv_top.spef flow/common.tcl flow/final.tcl $(FLOW_SDC) $(FLOW_MODE_SDC) \
    $(HANDOFF_SRAM_LIBS)
FLOW_INPUTS_model_slow := $(HANDOFF_VIEW_INPUTS) $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_INPUTS_model_fast := $(HANDOFF_VIEW_INPUTS) $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
FLOW_INPUTS_sdc_func := $(HANDOFF_VIEW_INPUTS) $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
FLOW_INPUTS_sdc_shift := $(FLOW_INPUTS_sdc_func)
FLOW_INPUTS_gds := $(FLOW_BUILD)/6_final.def flow/gds.py $(HANDOFF_PLATFORM)/sky130hd.lyt $(HANDOFF_LEFS) $(HANDOFF_GDS)

.PHONY: final gds handoff

$(foreach stage,final model_slow model_fast sdc_func sdc_shift gds,$(eval $(call flow_stamp,$(stage))))

$(HANDOFF_LAYOUT) &: $(FLOW_BUILD)/stamps/final.md5
	@mkdir -p $(FLOW_BUILD)/log $(HANDOFF)
	/usr/bin/time -f "final: %e s" $(HANDOFF_OPENROAD) flow/final.tcl > $(FLOW_BUILD)/log/final.log 2>&1 \
	    || { rm -f $(HANDOFF_LAYOUT); tail -30 $(FLOW_BUILD)/log/final.log; exit 1; }
	@grep -h "^final:\|^timing:" $(FLOW_BUILD)/log/final.log

# each corner and each mode in a session of its own
define handoff_view
$(2): $(FLOW_BUILD)/stamps/$(1).md5
	@mkdir -p $(FLOW_BUILD)/log $(HANDOFF)
	/usr/bin/time -f "final: $(3) %e s" env FINAL_VIEW=$(3) $(HANDOFF_OPENROAD) flow/final.tcl > $(FLOW_BUILD)/log/$(1).log 2>&1 \
	    || { rm -f $$@; tail -30 $(FLOW_BUILD)/log/$(1).log; exit 1; }
	@grep -h "^final:" $(FLOW_BUILD)/log/$(1).log
endef
$(eval $(call handoff_view,model_slow,$(HANDOFF)/drv_top_slow.lib,slow))
$(eval $(call handoff_view,model_fast,$(HANDOFF)/drv_top_fast.lib,fast))
$(eval $(call handoff_view,sdc_func,$(HANDOFF)/drv_func.sdc,func))
$(eval $(call handoff_view,sdc_shift,$(HANDOFF)/drv_shift.sdc,shift))

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/stamps/gds.md5
	@mkdir -p $(FLOW_BUILD)/log
	/usr/bin/time -f "gds: %e s" $(HANDOFF_PYTHON) flow/gds.py $(FLOW_BUILD)/6_final.def $@ \
	    --tech $(HANDOFF_PLATFORM)/sky130hd.lyt --lef $(HANDOFF_LEFS) --gds $(HANDOFF_GDS) > $(FLOW_BUILD)/log/gds.log 2>&1 \
	    || { rm -f $@; tail -30 $(FLOW_BUILD)/log/gds.log; exit 1; }
	@grep -h "^gds:" $(FLOW_BUILD)/log/gds.log

final: $(HANDOFF_LAYOUT)
gds: $(FLOW_BUILD)/6_final.gds
handoff: $(FLOW_BUILD)/6_final.gds $(HANDOFF_LAYOUT) $(HANDOFF_MODELS) $(HANDOFF_SDC)
