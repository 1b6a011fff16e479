# Hand-off views of every level and of the sensor in build/handoff, taken from the final stage and
# the level's abstract. A clean checkout builds the levels first.

HANDOFF         := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
SENSOR_VIEWS    := vt_monitor.lef vt_monitor.v vt_monitor_ss.lib vt_monitor_tt.lib vt_monitor_ff.lib

.PHONY: handoff handoff-sensor $(foreach level,$(ROUTED),handoff-$(level))

handoff: $(foreach level,$(ROUTED),handoff-$(level)) handoff-sensor

handoff-sensor: $(addprefix $(HANDOFF)/vt_monitor/,$(SENSOR_VIEWS))
$(HANDOFF)/vt_monitor/%: views/%
	@mkdir -p $(@D)
	cp $< $@

# $(1) level
define handoff_rules
handoff-$(1): $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(mode)_$(corner).sdc))

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The abstract rule writes the LEF and the Liberty of every corner together
$(HANDOFF)/$(1)/$(1).lef: build/$(1)/abstract/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/abstract/$(1).lef
	@mkdir -p $$(@D)
	cp build/$(1)/abstract/$(1)_$$*.lib $$@

# The final stage writes the netlist and the parasitics beside its database. The kit's extraction
# rules describe one corner only, so the SPEF of every corner carries the same parasitics.
$(HANDOFF)/$(1)/$(1).v: build/$(1)/final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/final.v $$@
$(HANDOFF)/$(1)/$(1)_%.spef: build/$(1)/final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/final.spef $$@

# One SDC for each mode and corner: a port budget counts from the register nearest the mean clock
# arrival at that corner, and at FF the register chosen at SS arrives 31 ps before the mean (release
# run 2), which would read hold misses that sign-off does not have.
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
$(HANDOFF)/$(1)/$(1).$(mode)_$(corner).sdc: build/$(1)/final.odb constraints/$(1).$(mode).sdc flow/handoff_sdc.tcl flow/common.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,$(1),handoff_sdc_$(mode)_$(corner),MODE=$(mode) CORNER=$(corner) SDC=$$@ $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl)
))
endef

$(foreach level,$(ROUTED),$(eval $(call handoff_rules,$(level))))
