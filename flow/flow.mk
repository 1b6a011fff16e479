# Physical flow: synthesis, floorplan, power grid, global placement, repair and detailed
# placement, clock tree, global and detailed routing, the final database and its GDS, and the
# partitions' views. Every stage writes build/LEVEL/STAGE.odb (synthesis writes synth.v) with its
# log beside it.

THREADS  ?= 4
OPENROAD ?= openroad
YOSYS    ?= yosys
GPL_MODE ?= timing
PLACED   := sxb_slice sxb_safety sxb_top
ROUTED   := sxb_slice sxb_safety sxb_top
PYTHON_EXE ?= python3

# Detailed routing repeats exactly only at a fixed thread count. Stages that repair hold load the
# fast corner beside the slow one.
# A level's own setting (ROUTE_THREADS_sxb_safety) wins over the common one, so that one make
# run can build the top from partitions that were routed at different counts.
# The top's detailed route is the last long stage before its sign-off and runs alone, so it takes
# twelve of the machine's fifteen cores.
ROUTE_THREADS ?= 8
ROUTE_THREADS_sxb_safety ?= 4
ROUTE_THREADS_sxb_top ?= 12
HOLD_CORNERS  := SS FF
# A full signoff run writes its figures to runs/signoff.csv; SIGNOFF_FLAGS= leaves them out. The
# release bars (release-LEVEL) take a run of their own, since signoff refuses --release beside
# --record: a release run compares its figures with the record that the full run wrote.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS  ?= 4
route_threads = $(or $(ROUTE_THREADS_$(1)),$(ROUTE_THREADS))

# ECO=0 (or ECO_sxb_slice=0 for one level) takes the final stage straight from the routed
# database. The ECO stage's detailed route reads every tile again, which costs the slice about
# 18 minutes at eight threads, so a first pass can skip it. The final stamp records the choice.
# The top's routed setup reads about 40 ps below its global route's (top route 11: +11.6 ps at
# global route, -27.4 ps routed), so the top takes the ECO stage as well.
ECO ?= 1
eco_skipped = $(filter 0,$(or $(ECO_$(1)),$(ECO)))
# The slice takes a second ECO pass on the first pass's routed result: its last setup misses come
# back by a few ps once the first pass's nets are routed.
ECO_PASSES_sxb_slice ?= 2
# The top takes one as well: after its first pass's route, the flow's own timing read +1.3 ps of
# hold at FF and sign-off -1.2 ps at one input port's path (ini2_hdr[12], top route 15), inside the
# stage's 5 ps hold margin, which a second pass repairs.
ECO_PASSES_sxb_top ?= 2
eco_last = $(if $(filter 2,$(ECO_PASSES_$(1))),eco2,eco)
# The top takes a clock ECO after its ECO passes (flow/sxb_top/eco_clock.tcl): repair leaves
# clock nets alone, and in release run 2 the ring clock's root net ended 3.8 ps over the slew limit
# at slice 0's driver after both passes.
ECO_CLOCK_sxb_top ?= 1
eco_clock = $(filter 1,$(ECO_CLOCK_$(1)))
final_source = $(if $(call eco_skipped,$(1)),route,$(if $(call eco_clock,$(1)),eco_clock,$(call eco_last,$(1))))

export THREADS GPL_MODE
export TMPDIR := /tmp

RTL_FILES   := $(sort $(wildcard rtl/*.sv))
FLOW_SHARED := flow/common.tcl flow/outline.tcl
MACRO_LIBS  := views/vt_monitor_ss.lib

.PHONY: FORCE flow early-targets ci-flow floorplan-check netlist-check flow-check-cases \
  $(foreach level,$(PLACED),synth-$(level) floorplan-$(level) pdn-$(level) gpl-$(level) \
    place-$(level) abstract-$(level) image-$(level))

flow: $(foreach level,$(PLACED),place-$(level) image-$(level))

# A stage's stamp holds the sha256 of its inputs and settings. It is rewritten only when that
# content changes, so a stage reruns after a real change and never after a touched date.
# $(1) the settings that the stage depends on
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# One stage script with its log; the log's end is shown when it fails
# $(1) level, $(2) log name, $(3) command
# Each stage's wall time goes to build/LEVEL/stage_times.txt.
define run_stage
	@echo "$(2) $(1)"
	@start=$$(date +%s); \
	  LEVEL=$(1) $(3) > build/$(1)/$(2).log 2>&1 || { tail -30 build/$(1)/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> build/$(1)/stage_times.txt
endef

# $(1) level, $(2) inputs of the floorplan beyond the netlist and scripts
define level_rules
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
gpl-$(1): build/$(1)/gpl.odb
place-$(1): build/$(1)/place.odb
abstract-$(1): build/$(1)/abstract/$(1).lef
image-$(1): build/$(1)/place.png

build/$(1)/synth.sha: flow/synth.tcl $(RTL_FILES) $(MACRO_LIBS) FORCE
	$$(call stamp,)
build/$(1)/synth.v: build/$(1)/synth.sha
	$$(call run_stage,$(1),synth,$(YOSYS) -c flow/synth.tcl)

build/$(1)/floorplan.sha: build/$(1)/synth.v flow/floorplan.tcl flow/$(1)/floorplan.tcl \
  constraints/$(1).func.sdc $(FLOW_SHARED) $(2) FORCE
	$$(call stamp,THREADS=$(THREADS))
build/$(1)/floorplan.odb: build/$(1)/floorplan.sha
	$$(call run_stage,$(1),floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

build/$(1)/pdn.sha: build/$(1)/floorplan.odb flow/pdn.tcl $(wildcard flow/$(1)/pdn.tcl) \
  constraints/$(1).func.sdc $(FLOW_SHARED) FORCE
	$$(call stamp,THREADS=$(THREADS))
build/$(1)/pdn.odb: build/$(1)/pdn.sha
	$$(call run_stage,$(1),pdn,$(OPENROAD) -no_init -exit flow/pdn.tcl)

build/$(1)/gpl.sha: build/$(1)/pdn.odb flow/global_place.tcl $(wildcard flow/$(1)/global_place.tcl) constraints/$(1).func.sdc $(FLOW_SHARED) FORCE
	$$(call stamp,THREADS=$(THREADS) GPL_MODE=$(GPL_MODE))
build/$(1)/gpl.odb: build/$(1)/gpl.sha
	$$(call run_stage,$(1),gpl,$(OPENROAD) -no_init -exit flow/global_place.tcl)

build/$(1)/place.sha: build/$(1)/gpl.odb flow/place.tcl $(wildcard flow/$(1)/place.tcl) flow/scan.tcl constraints/$(1).func.sdc $(FLOW_SHARED) FORCE
	$$(call stamp,THREADS=$(THREADS))
build/$(1)/place.odb: build/$(1)/place.sha
	$$(call run_stage,$(1),place,$(OPENROAD) -no_init -exit flow/place.tcl)

# One session per corner, so that no view takes another corner's delays. Views come from the
# routed database and its extracted parasitics.
build/$(1)/abstract.sha: build/$(1)/final.odb flow/abstract.tcl constraints/$(1).func.sdc $(FLOW_SHARED) FORCE
	$$(call stamp,THREADS=$(THREADS))
build/$(1)/abstract/$(1).lef: build/$(1)/abstract.sha
	@mkdir -p build/$(1)/abstract
	$$(call run_stage,$(1),abstract_ss,CORNER=SS $(OPENROAD) -no_init -exit flow/abstract.tcl)
	$$(call run_stage,$(1),abstract_tt,CORNER=TT $(OPENROAD) -no_init -exit flow/abstract.tcl)
	$$(call run_stage,$(1),abstract_ff,CORNER=FF $(OPENROAD) -no_init -exit flow/abstract.tcl)

# The timing views are written with the LEF
build/$(1)/abstract/$(1)_%.lib: build/$(1)/abstract/$(1).lef ;

build/$(1)/place.png: build/$(1)/place.odb flow/image.tcl
	$$(call run_stage,$(1),image,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/image.tcl)
endef

# The top's stages read the partitions' timing views, and its tree balances to their insertion, so
# a view whose outline stays the same still reruns the top from its floorplan.
PARTITION_VIEWS := $(foreach partition,sxb_slice sxb_safety,build/$(partition)/abstract/$(partition).lef \
  $(foreach corner,SS TT FF,build/$(partition)/abstract/$(partition)_$(corner).lib))
PARTITION_GDS   := $(foreach partition,sxb_slice sxb_safety,build/$(partition)/final.gds)
TOP_VIEWS       := views/vt_monitor.lef views/vt_monitor_ss.lib $(PARTITION_VIEWS)

$(eval $(call level_rules,sxb_slice,))
$(eval $(call level_rules,sxb_safety,))
$(eval $(call level_rules,sxb_top,$(TOP_VIEWS)))

# Clock tree, routing, final database, GDS, views and sign-off of a level
# $(1) level
define route_rules
cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/route.odb
eco-$(1): build/$(1)/eco.odb
eco2-$(1): build/$(1)/eco2.odb
final-$(1): build/$(1)/final.odb build/$(1)/final.gds
gds-$(1): build/$(1)/final.gds
views-$(1): build/$(1)/abstract/$(1).lef
image-final-$(1): build/$(1)/final.png
signoff-$(1): build/$(1)/final.gds
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(1).full
release-$(1): build/$(1)/final.gds
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --release --out build/signoff/$(1).release

build/$(1)/cts.sha: build/$(1)/place.odb flow/cts.tcl flow/clock_report.tcl $(wildcard flow/$(1)/cts.tcl flow/$(1)/clock_report.tcl) \
  constraints/$(1).func.sdc \
  $(FLOW_SHARED) FORCE
	$$(call stamp,THREADS=$(THREADS) CORNERS=$(HOLD_CORNERS))
build/$(1)/cts.odb: build/$(1)/cts.sha
	$$(call run_stage,$(1),cts,CORNERS="$(HOLD_CORNERS)" $(OPENROAD) -no_init -exit flow/cts.tcl)

build/$(1)/grt.sha: build/$(1)/cts.odb flow/global_route.tcl flow/clock_report.tcl $(wildcard flow/$(1)/global_route.tcl flow/$(1)/clock_report.tcl) \
  constraints/$(1).func.sdc $(FLOW_SHARED) FORCE
	$$(call stamp,THREADS=$(THREADS) CORNERS=$(HOLD_CORNERS))
build/$(1)/grt.odb: build/$(1)/grt.sha
	$$(call run_stage,$(1),grt,CORNERS="$(HOLD_CORNERS)" $(OPENROAD) -no_init -exit flow/global_route.tcl)

build/$(1)/route.sha: build/$(1)/grt.odb flow/detail_route.tcl $(FLOW_SHARED) FORCE
	$$(call stamp,ROUTE_THREADS=$(call route_threads,$(1)))
build/$(1)/route.odb: build/$(1)/route.sha
	$$(call run_stage,$(1),route,ROUTE_THREADS=$(call route_threads,$(1)) $(OPENROAD) -no_init -exit flow/detail_route.tcl)

build/$(1)/eco.sha: build/$(1)/route.odb flow/eco.tcl flow/eco_route.tcl flow/eco_summary.tcl \
  $(wildcard flow/$(1)/global_route.tcl) constraints/$(1).func.sdc $(FLOW_SHARED) FORCE
	$$(call stamp,THREADS=$(THREADS) ROUTE_THREADS=$(call route_threads,$(1)) CORNERS=$(HOLD_CORNERS))
build/$(1)/eco.odb: build/$(1)/eco.sha
	$$(call run_stage,$(1),eco,ECO_STAGE=eco ROUTE_THREADS=$(call route_threads,$(1)) CORNERS="$(HOLD_CORNERS)" $(OPENROAD) -no_init -exit flow/eco.tcl)

build/$(1)/eco2.sha: build/$(1)/eco.odb flow/eco.tcl flow/eco_route.tcl flow/eco_summary.tcl \
  $(wildcard flow/$(1)/global_route.tcl) constraints/$(1).func.sdc $(FLOW_SHARED) FORCE
	$$(call stamp,THREADS=$(THREADS) ROUTE_THREADS=$(call route_threads,$(1)) CORNERS=$(HOLD_CORNERS))
build/$(1)/eco2.odb: build/$(1)/eco2.sha
	$$(call run_stage,$(1),eco2,ECO_STAGE=eco2 ROUTE_THREADS=$(call route_threads,$(1)) CORNERS="$(HOLD_CORNERS)" $(OPENROAD) -no_init -exit flow/eco.tcl)

# The final stage writes final.def, final.v and final.spef beside the database
# A level's own names script (the top's) renames nets in the database that the final stage reads.
build/$(1)/final.sha: build/$(1)/$(call final_source,$(1)).odb flow/final.tcl flow/clock_report.tcl \
  $(wildcard flow/$(1)/clock_report.tcl) constraints/$(1).func.sdc $(FLOW_SHARED) \
  $(wildcard flow/$(1)/names.tcl) FORCE
	$$(call stamp,THREADS=$(THREADS) CORNERS=$(HOLD_CORNERS)$(if $(call eco_skipped,$(1)), ECO=0))
build/$(1)/final.odb: build/$(1)/final.sha
	$(if $(wildcard flow/$(1)/names.tcl),$$(call run_stage,$(1),names,NAMES_SOURCE=$(call final_source,$(1)) \
	  $(OPENROAD) -no_init -exit flow/$(1)/names.tcl))
	$$(call run_stage,$(1),final,FINAL_SOURCE=$(call final_source,$(1))$(if $(wildcard flow/$(1)/names.tcl),_names) \
	  CORNERS="$(HOLD_CORNERS)" $(OPENROAD) -no_init -exit flow/final.tcl)

build/$(1)/gds.sha: build/$(1)/final.odb flow/gds.py $(if $(filter sxb_top,$(1)),$(PARTITION_GDS)) FORCE
	$$(call stamp,)
build/$(1)/final.gds: build/$(1)/gds.sha
	$$(call run_stage,$(1),gds,$(PYTHON_EXE) flow/gds.py $(1))

build/$(1)/final.png: build/$(1)/final.odb flow/final_image.tcl
	$$(call run_stage,$(1),final_image,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/final_image.tcl)
endef

# Clock ECO of a level that has one, on its last ECO pass
# $(1) level
define eco_clock_rules
eco-clock-$(1): build/$(1)/eco_clock.odb
build/$(1)/eco_clock.sha: build/$(1)/$(call eco_last,$(1)).odb flow/$(1)/eco_clock.tcl flow/eco_route.tcl \
  flow/eco_summary.tcl $(wildcard flow/$(1)/global_route.tcl) constraints/$(1).func.sdc $(FLOW_SHARED) FORCE
	$$(call stamp,THREADS=$(THREADS) ROUTE_THREADS=$(call route_threads,$(1)) CORNERS=$(HOLD_CORNERS))
build/$(1)/eco_clock.odb: build/$(1)/eco_clock.sha
	$$(call run_stage,$(1),eco_clock,ECO_STAGE=eco_clock ECO_CLOCK_SOURCE=$(call eco_last,$(1)) \
	  ROUTE_THREADS=$(call route_threads,$(1)) CORNERS="$(HOLD_CORNERS)" $(OPENROAD) -no_init -exit flow/$(1)/eco_clock.tcl)
endef

$(foreach level,$(ROUTED),$(eval $(call route_rules,$(level))))
$(foreach level,$(ROUTED),$(if $(call eco_clock,$(level)),$(eval $(call eco_clock_rules,$(level)))))
.PHONY: $(foreach level,$(ROUTED),cts-$(level) grt-$(level) route-$(level) eco-$(level) eco2-$(level) final-$(level) gds-$(level) \
  $(if $(call eco_clock,$(level)),eco-clock-$(level)) \
  views-$(level) image-final-$(level) signoff-$(level) release-$(level))

# The database that signoff's early run reads: the placed one (EARLY_STAGE) for the levels in
# EARLY_PLACED, the synthesized netlist for the others. CI places the slice alone.
EARLY_PLACED ?= sxb_slice
EARLY_STAGE  ?= place
early-targets: $(foreach level,$(PLACED),build/$(level)/early.target)
build/%/early.target: FORCE
	@$(MAKE) --no-print-directory $(if $(filter $*,$(EARLY_PLACED)),$(EARLY_STAGE),synth)-$*
	@echo build/$*/$(if $(filter $*,$(EARLY_PLACED)),$(EARLY_STAGE).odb,synth.v) > $@

# CI: the slice placed from a global placement by wirelength, held to the flow gate
# (constraints, macros, supplies), and the top's copy check on its netlist. Placement goes on
# through detailed placement, since fences and spacing are only legal after it.
ci-flow:
	@$(MAKE) --no-print-directory GPL_MODE=wirelength place-sxb_slice synth-sxb_top
	LEVEL=sxb_slice DB=build/sxb_slice/place.odb $(OPENROAD) -no_init -exit flow/checks/ci_flow.tcl
	python3 flow/checks/copy_check.py build/sxb_top/synth.v

# Floorplan and scan targets on databases already built
FLOORPLAN_LEVELS ?= sxb_slice
FLOORPLAN_STAGE  ?= place
floorplan-check:
	@set -e; for level in $(FLOORPLAN_LEVELS); do \
	  LEVEL=$$level DB=build/$$level/$(FLOORPLAN_STAGE).odb $(OPENROAD) -no_init -exit flow/checks/floorplan_check.tcl; \
	done

netlist-check: build/sxb_top/synth.v
	python3 flow/checks/copy_check.py build/sxb_top/synth.v

# Each of the project's own checks fails on its bad input in tests/cases
CASES := build/flowdev/cases
define expect_failure
	@if $(1) > $(CASES)/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(CASES)/$(2).log || { echo "$(2): no '$(3)' in $(CASES)/$(2).log"; exit 1; }
	@echo "$(2): fails as it should ($(3))"
endef
define damage
	@GOOD_DB=$(1) BAD_DB=$(CASES)/$(2).odb $(OPENROAD) -no_init -exit tests/cases/$(2).tcl > $(CASES)/$(2).damage.log 2>&1
endef
# The slice's placed database must exist already (make ci-flow); it is not rebuilt here.
flow-check-cases: pdn-sxb_safety synth-sxb_top
	@test -f build/sxb_slice/place.odb || { echo "build/sxb_slice/place.odb missing: run make ci-flow"; exit 1; }
	@mkdir -p $(CASES)
	python3 tests/cases/merged_feed_copy.py build/sxb_top/synth.v $(CASES)/merged_feed_copy.v
	$(call expect_failure,python3 flow/checks/copy_check.py $(CASES)/merged_feed_copy.v,merged_feed_copy,not u_feed1)
	python3 tests/cases/merged_ring_reset.py build/sxb_top/synth.v $(CASES)/merged_ring_reset.v
	$(call expect_failure,python3 flow/checks/copy_check.py $(CASES)/merged_ring_reset.v,merged_ring_reset,comes from one flop)
	$(call damage,build/sxb_slice/place.odb,slice_shadow_near_primary)
	$(call expect_failure,LEVEL=sxb_slice DB=$(CASES)/slice_shadow_near_primary.odb $(OPENROAD) -no_init -exit flow/checks/floorplan_check.tcl,slice_shadow_near_primary,FAIL copy_spacing)
	$(call damage,build/sxb_slice/place.odb,slice_pins_swapped)
	$(call expect_failure,LEVEL=sxb_slice DB=$(CASES)/slice_pins_swapped.odb $(OPENROAD) -no_init -exit flow/checks/floorplan_check.tcl,slice_pins_swapped,FAIL bit_order in_lane)
	$(call damage,build/sxb_slice/place.odb,slice_overfull)
	$(call expect_failure,LEVEL=sxb_slice DB=$(CASES)/slice_overfull.odb $(OPENROAD) -no_init -exit flow/checks/floorplan_check.tcl,slice_overfull,FAIL utilization)
	$(call damage,build/sxb_slice/place.odb,slice_long_chain)
	$(call expect_failure,LEVEL=sxb_slice DB=$(CASES)/slice_long_chain.odb $(OPENROAD) -no_init -exit flow/checks/floorplan_check.tcl,slice_long_chain,FAIL scan_length)
	$(call damage,build/sxb_slice/place.odb,slice_mixed_clock)
	$(call expect_failure,LEVEL=sxb_slice DB=$(CASES)/slice_mixed_clock.odb $(OPENROAD) -no_init -exit flow/checks/floorplan_check.tcl,slice_mixed_clock,FAIL scan_clocks)
	$(call damage,build/sxb_slice/place.odb,slice_plain_flop)
	$(call expect_failure,LEVEL=sxb_slice DB=$(CASES)/slice_plain_flop.odb $(OPENROAD) -no_init -exit flow/checks/floorplan_check.tcl,slice_plain_flop,FAIL scan_flops)
	$(call damage,build/sxb_slice/place.odb,slice_loose_supply)
	$(call expect_failure,LEVEL=sxb_slice DB=$(CASES)/slice_loose_supply.odb $(OPENROAD) -no_init -exit flow/checks/ci_flow.tcl,slice_loose_supply,FAIL supply_pins)
	$(call damage,build/sxb_safety/pdn.odb,safety_sram_overlap)
	$(call expect_failure,LEVEL=sxb_safety DB=$(CASES)/safety_sram_overlap.odb $(OPENROAD) -no_init -exit flow/checks/ci_flow.tcl,safety_sram_overlap,FAIL macros)
	$(call damage,build/sxb_safety/pdn.odb,safety_sram_off_edge)
	$(call expect_failure,LEVEL=sxb_safety DB=$(CASES)/safety_sram_off_edge.odb $(OPENROAD) -no_init -exit flow/checks/floorplan_check.tcl,safety_sram_off_edge,FAIL sram_orientation)
	$(call expect_failure,LEVEL=sxb_slice DB=build/sxb_slice/place.odb SDC=tests/cases/slice_unmatched.sdc $(OPENROAD) -no_init -exit flow/checks/ci_flow.tcl,slice_unmatched,FAIL sdc_objects)
	$(call expect_failure,LEVEL=sxb_slice DB=build/sxb_slice/place.odb SDC=tests/cases/slice_unconstrained.sdc $(OPENROAD) -no_init -exit flow/checks/ci_flow.tcl,slice_unconstrained,FAIL constrained)
