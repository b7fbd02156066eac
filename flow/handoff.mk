HANDOFF := build/handoff
# the views are short sessions that run beside other work
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
HANDOFF_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_CORNER_LIB_slow := $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
HANDOFF_CORNER_LIB_fast := $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
HANDOFF_SRAM_LIBS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_VIEWS)/$(sram).lib)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_RC_CORNERS := max min nom

HANDOFF_LEFS := $(HANDOFF_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(HANDOFF_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
    $(foreach sram,$(FLOW_SRAMS),$(FLOW_VIEWS)/$(sram).lef)
HANDOFF_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $(foreach sram,$(FLOW_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

# revisions
# the stepping's routed database comes from flow/eco.mk, which sets
# ECO_ROUTE to it; without that file only the base revision is built
HANDOFF_REVISIONS := drv $(if $(ECO_ROUTE),drv_eco)
HANDOFF_ROUTE_drv := $(FLOW_BUILD)/close.odb
HANDOFF_ROUTE_drv_eco := $(ECO_ROUTE)
HANDOFF_BUILD_drv := $(FLOW_BUILD)
HANDOFF_BUILD_drv_eco := build/eco

FINAL_REVISION ?= drv
ifeq ($(filter $(FINAL_REVISION),$(HANDOFF_REVISIONS)),)
$(error FINAL_REVISION is $(FINAL_REVISION), not one of: $(HANDOFF_REVISIONS))
endif

# mode constraints of each revision; flow/eco.mk may give the stepping its own
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval HANDOFF_SDC_$(revision)_$(mode) ?= constraints/drv_$(mode).sdc)))

# stage inputs, by content
define handoff_inputs
HANDOFF_INPUTS_$(1)_final := $(HANDOFF_ROUTE_$(1)) flow/common.tcl flow/net_names.tcl flow/final.tcl $(FLOW_SDC)
HANDOFF_INPUTS_$(1)_abstract := $(HANDOFF_BUILD_$(1))/6_final.odb flow/common.tcl flow/final.tcl
HANDOFF_VIEW_INPUTS_$(1) := $(HANDOFF_BUILD_$(1))/6_final.odb $(HANDOFF)/$(1)/drv_top_max.spef $(HANDOFF)/$(1)/drv_top_min.spef \
    flow/common.tcl flow/final.tcl \
    $(FLOW_SDC) $(FLOW_MODE_SDC) $(HANDOFF_SDC_$(1)_func) $(HANDOFF_SDC_$(1)_shift) $(HANDOFF_SRAM_LIBS)
HANDOFF_INPUTS_$(1)_model_func_slow := $$(HANDOFF_VIEW_INPUTS_$(1)) $(HANDOFF_CORNER_LIB_slow)
HANDOFF_INPUTS_$(1)_model_func_fast := $$(HANDOFF_VIEW_INPUTS_$(1)) $(HANDOFF_CORNER_LIB_fast)
HANDOFF_INPUTS_$(1)_model_shift_slow := $$(HANDOFF_VIEW_INPUTS_$(1)) $(HANDOFF_CORNER_LIB_slow)
HANDOFF_INPUTS_$(1)_model_shift_fast := $$(HANDOFF_VIEW_INPUTS_$(1)) $(HANDOFF_CORNER_LIB_fast)
HANDOFF_INPUTS_$(1)_sdc_func := $$(HANDOFF_VIEW_INPUTS_$(1)) $(HANDOFF_CORNER_LIB_slow) $(HANDOFF_CORNER_LIB_fast)
HANDOFF_INPUTS_$(1)_sdc_shift := $$(HANDOFF_INPUTS_$(1)_sdc_func)
HANDOFF_INPUTS_$(1)_gds := $(HANDOFF_BUILD_$(1))/6_final.def flow/gds.py $(HANDOFF_PLATFORM)/sky130hd.lyt $(HANDOFF_LEFS) $(HANDOFF_GDS)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_inputs,$(revision))))

HANDOFF_STAGES := final abstract model_func_slow model_func_fast model_shift_slow model_shift_fast \
    sdc_func sdc_shift gds
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach stage,$(HANDOFF_STAGES),\
    $(eval $(call flow_stamp,$(stage),$(HANDOFF_BUILD_$(revision)),$(HANDOFF_INPUTS_$(revision)_$(stage))))))

# final database and netlists
define handoff_final
HANDOFF_FINAL_$(1) := $(HANDOFF_BUILD_$(1))/6_final.odb $(HANDOFF_BUILD_$(1))/6_final.def \
    $(HANDOFF_BUILD_$(1))/6_final.v $(HANDOFF_BUILD_$(1))/6_final_pg.v

$$(HANDOFF_FINAL_$(1)) &: $(HANDOFF_BUILD_$(1))/stamps/final.md5
	@mkdir -p $(HANDOFF_BUILD_$(1))/log
	/usr/bin/time -f "final $(1): %e s" env FINAL_REVISION=$(1) $(HANDOFF_OPENROAD) flow/final.tcl \
	    > $(HANDOFF_BUILD_$(1))/log/final.log 2>&1 \
	    || { rm -f $$(HANDOFF_FINAL_$(1)); tail -30 $(HANDOFF_BUILD_$(1))/log/final.log; exit 1; }
	@grep -h "^final" $(HANDOFF_BUILD_$(1))/log/final.log

$(HANDOFF_BUILD_$(1))/6_final.gds: $(HANDOFF_BUILD_$(1))/stamps/gds.md5
	@mkdir -p $(HANDOFF_BUILD_$(1))/log
	/usr/bin/time -f "gds $(1): %e s" $(HANDOFF_PYTHON) flow/gds.py $(HANDOFF_BUILD_$(1))/6_final.def $$@ \
	    --tech $(HANDOFF_PLATFORM)/sky130hd.lyt --lef $(HANDOFF_LEFS) --gds $(HANDOFF_GDS) \
	    > $(HANDOFF_BUILD_$(1))/log/gds.log 2>&1 \
	    || { rm -f $$@; tail -30 $(HANDOFF_BUILD_$(1))/log/gds.log; exit 1; }
	@grep -h "^gds" $(HANDOFF_BUILD_$(1))/log/gds.log
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_final,$(revision))))

# each view in a session of its own, and each timing model with one corner
# loaded
define handoff_view
$(3): $(HANDOFF_BUILD_$(1))/stamps/$(2).md5
	@mkdir -p $(HANDOFF_BUILD_$(1))/log $(HANDOFF)/$(1)
	/usr/bin/time -f "final $(1) $(2): %e s" env FINAL_REVISION=$(1) $(4) $(HANDOFF_OPENROAD) flow/final.tcl \
	    > $(HANDOFF_BUILD_$(1))/log/$(2).log 2>&1 \
	    || { rm -f $$@; tail -30 $(HANDOFF_BUILD_$(1))/log/$(2).log; exit 1; }
	@grep -h "^final\|^timing:" $(HANDOFF_BUILD_$(1))/log/$(2).log

HANDOFF_VIEWS_$(1) += $(3)
endef
define handoff_models
$(eval $(call handoff_view,$(1),sdc_$(2),$(HANDOFF)/$(1)/drv_$(2).sdc,FINAL_VIEW=sdc FINAL_MODE=$(2) FINAL_SDC=$(HANDOFF_SDC_$(1)_$(2))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(1),model_$(2)_$(corner),$(HANDOFF)/$(1)/drv_top_$(2)_$(corner).lib,FINAL_VIEW=model FINAL_MODE=$(2) FINAL_CORNER=$(corner) FINAL_SDC=$(HANDOFF_SDC_$(1)_$(2)))))
endef
define handoff_views
$(foreach rc,$(HANDOFF_RC_CORNERS),$(eval $(call flow_extract,$(HANDOFF_BUILD_$(1))/6_final.odb,$(HANDOFF)/$(1)/drv_top_$(rc).spef,$(rc))))
$(eval HANDOFF_VIEWS_$(1) += $(foreach rc,$(HANDOFF_RC_CORNERS),$(HANDOFF)/$(1)/drv_top_$(rc).spef))
$(eval $(call handoff_view,$(1),abstract,$(HANDOFF)/$(1)/drv_top.lef,FINAL_VIEW=abstract))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_models,$(1),$(mode))))
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_views,$(revision))))

# package
# what the top-level integrator receives, with a manifest; the stepping's
# package also lists the cells that its ECO added, resized or moved
HANDOFF_PACKAGE := build/package
HANDOFF_BASE_drv_eco := $(FLOW_BUILD)
define handoff_package
HANDOFF_INPUTS_$(1)_package := $(HANDOFF_VIEWS_$(1)) $(HANDOFF_FINAL_$(1)) $(HANDOFF_BUILD_$(1))/6_final.gds \
    $(if $(HANDOFF_BASE_$(1)),$(HANDOFF_BASE_$(1))/6_final.def) scripts/handoff_package.py scripts/layout_def.py
$$(eval $$(call flow_stamp,package,$(HANDOFF_PACKAGE)/$(1),$$(HANDOFF_INPUTS_$(1)_package)))

$(HANDOFF_PACKAGE)/$(1)/manifest.txt: $(HANDOFF_PACKAGE)/$(1)/stamps/package.md5
	python3 scripts/handoff_package.py $(1) --views $(HANDOFF)/$(1) --layout $(HANDOFF_BUILD_$(1)) \
	    --out $(HANDOFF_PACKAGE)/$(1) $(if $(HANDOFF_BASE_$(1)),--base $(HANDOFF_BASE_$(1)))
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_package,$(revision))))

# the package's small views are kept in the repository, where sign-off's
# rebuilt check holds them equal to the next build; netlists, GDS and
# SPEF stay in the build and the manifest
# the kept views of the default outline lie in handoff/, those of the
# other outlines in a folder of their own
HANDOFF_KEPT := $(if $(filter $(FLOW_DEFAULT_OUTLINE),$(FLOW_OUTLINE)),handoff,handoff/outline-$(FLOW_OUTLINE))

handoff-commit: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_PACKAGE)/$(revision)/manifest.txt)
	for revision in $(HANDOFF_REVISIONS); do \
	    rm -rf $(HANDOFF_KEPT)/$$revision && mkdir -p $(HANDOFF_KEPT)/$$revision && \
	    cp $(HANDOFF_PACKAGE)/$$revision/manifest.txt $(HANDOFF_KEPT)/$$revision/ && \
	    for file in $$(awk '$$4 == "yes" { print $$1 }' $(HANDOFF_PACKAGE)/$$revision/manifest.txt); do \
	        cp $(HANDOFF_PACKAGE)/$$revision/$$file $(HANDOFF_KEPT)/$$revision/ || exit 1; \
	    done; \
	done
	du -sh $(HANDOFF_KEPT)/*

.PHONY: final gds handoff handoff-commit $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

final: $(HANDOFF_FINAL_$(FINAL_REVISION))
gds: $(HANDOFF_BUILD_$(FINAL_REVISION))/6_final.gds

$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision): $(HANDOFF_FINAL_$(revision)) \
    $(HANDOFF_BUILD_$(revision))/6_final.gds $(HANDOFF_VIEWS_$(revision)) $(HANDOFF_PACKAGE)/$(revision)/manifest.txt))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
ifeq ($(ECO_ROUTE),)
	@echo "handoff: drv only, since flow/eco.mk is absent and drv_eco has no routed database"
endif
