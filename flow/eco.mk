ECO_BUILD := build/eco
# the stepping's routed database, from which the hand-off builds its views
ECO_ROUTE := $(ECO_BUILD)/route.odb

# the stepping starts from the base's final database and its extraction
ECO_INPUTS := $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/ss_100C_1v60.spef $(ECO_BUILD)/ff_n40C_1v95.spef \
    $(FLOW_MACRO_VIEWS) flow/common.tcl flow/net_names.tcl flow/reroute.tcl flow/eco.tcl $(FLOW_SDC) \
    flow/extract.tcl $(FLOW_RCX_RULES_max) $(FLOW_RCX_RULES_min) $(FLOW_KIT_TECH_LEF)
$(eval $(call flow_extract,$(FLOW_BUILD)/6_final.odb,$(ECO_BUILD)/ss_100C_1v60.spef,max))
$(eval $(call flow_extract,$(FLOW_BUILD)/6_final.odb,$(ECO_BUILD)/ff_n40C_1v95.spef,min))

.PHONY: eco

$(eval $(call flow_stamp,eco,$(ECO_BUILD),$(ECO_INPUTS)))

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/stamps/eco.md5
	@mkdir -p $(ECO_BUILD)/log
	/usr/bin/time -f "eco: %e s" env ECO_REVISION=drv_eco FLOW_RCX_MAX=$(FLOW_RCX_RULES_max) FLOW_RCX_MIN=$(FLOW_RCX_RULES_min) \
	    $(FLOW_OPENROAD) flow/eco.tcl > $(ECO_BUILD)/log/eco.log 2>&1 \
	    || { rm -f $@; tail -30 $(ECO_BUILD)/log/eco.log; exit 1; }
	@grep -h "^eco:\|^timing:\|^hold:\|^transition:" $(ECO_BUILD)/log/eco.log

eco: $(ECO_BUILD)/route.odb
