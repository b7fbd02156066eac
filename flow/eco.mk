ECO_BUILD := build/eco
# the stepping's routed database, from which the hand-off builds its views
ECO_ROUTE := $(ECO_BUILD)/route.odb
ECO_BASE_SIGNOFF := build/signoff/drv

# the stepping starts from the routed base and the base sign-off's
# extraction of it, which this stage never rebuilds
ECO_INPUTS := $(FLOW_BUILD)/6_final.odb $(ECO_BASE_SIGNOFF)/report.json \
    $(ECO_BASE_SIGNOFF)/parasitics/ss_100C_1v60.spef $(ECO_BASE_SIGNOFF)/parasitics/ff_n40C_1v95.spef \
    $(FLOW_MACRO_VIEWS) flow/common.tcl flow/eco.tcl $(FLOW_SDC)

.PHONY: eco

$(ECO_BUILD)/stamps/eco.md5: flow-force
	@mkdir -p $(@D)
	@md5sum $(ECO_INPUTS) > $@.new || { rm -f $@.new; echo "eco: the routed base and its sign-off are needed first"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/stamps/eco.md5
	@mkdir -p $(ECO_BUILD)/log
	/usr/bin/time -f "eco: %e s" $(FLOW_OPENROAD) flow/eco.tcl > $(ECO_BUILD)/log/eco.log 2>&1 \
	    || { rm -f $@; tail -30 $(ECO_BUILD)/log/eco.log; exit 1; }
	@grep -h "^eco:\|^timing:\|^hold:\|^transition:" $(ECO_BUILD)/log/eco.log

eco: $(ECO_BUILD)/route.odb
