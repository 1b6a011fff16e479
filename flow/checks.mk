# The project's own checks beside signoff: on its whole runs, or dry on what the flow has built

CHECK_THREADS ?= 2
CHECK_OUT     ?= build/checks
SIGNOFF_RUNS  ?= build/signoff
FULL_sxb_top    ?= $(SIGNOFF_RUNS)/sxb_top.full
FULL_sxb_slice  ?= $(SIGNOFF_RUNS)/sxb_slice.full
FULL_sxb_safety ?= $(SIGNOFF_RUNS)/sxb_safety.full
CHECK_TOP        := sxb_top
CHECK_PARTITIONS := sxb_slice sxb_safety
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= SS FF

# The dry targets read the flow's databases of this stage
CHECK_STAGE ?= place

SCAN_SHIFTS     := $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),scan-shift-$(level))
SCAN_SHIFTS_DRY := $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),scan-shift-dry-$(level))

.PHONY: project-checks project-checks-dry flat-timing flat-trace flat-timing-dry reset-x-check reset-x-check-rtl \
  reset-x-check-dry utilization-check utilization-check-dry slvt-check slvt-check-dry sensor-supply-check \
  sensor-supply-dry keepout-check keepout-check-dry feedthrough-check feedthrough-check-dry own-check-cases \
  scan-port-check scan-port-check-dry sensor-interface-check sensor-interface-case \
  correlation-check correlation-case layer-rc scan-shift-check scan-shift-check-dry scan-shift-case \
  $(SCAN_SHIFTS) $(SCAN_SHIFTS_DRY)

project-checks: flat-timing reset-x-check utilization-check slvt-check sensor-supply-check keepout-check \
  feedthrough-check scan-port-check sensor-interface-check sram-pin-drc $(SCAN_SHIFTS)
project-checks-dry: flat-timing-dry reset-x-check-rtl reset-x-check-dry utilization-check-dry slvt-check-dry \
  sensor-supply-dry keepout-check-dry feedthrough-check-dry scan-port-check-dry $(SCAN_SHIFTS_DRY)

# Flat timing: one sta session for each mode and corner. Every session runs, and the target
# fails after them if any failed.
# $(1) netlist of a level, $(2) its SPEF or nothing, $(3) output folder, $(4) DRY, $(5) folder of
# the top's hand-off SDC files or nothing for the top's own SDC, $(6) partition pins to trace in
# place of the budget lines, or nothing
define flat_sessions
	@mkdir -p $(3)
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  MODE=$$mode CORNER=$$corner TOP=$(CHECK_TOP) TRACE_PINS='$(6)' PARTITIONS="$(CHECK_PARTITIONS)" DRY=$(4) \
	  OUT=$(3)/$${mode}_$$corner $(if $(5),SDC=$(5)/$(CHECK_TOP).$${mode}_$$corner.sdc) \
	  $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),NETLIST_$(level)=$(call $(1),$(level)) \
	    $(if $(2),SPEF_$(level)=$(call $(2),$(level),$$corner))) \
	  sta -no_init -exit -threads $(CHECK_THREADS) flow/checks/flat_timing.tcl > $(3)/$${mode}_$$corner.log 2>&1 \
	    || failed=1; \
	  grep -E '^(PASS|FAIL|Dry) ' $(3)/$${mode}_$$corner.log || { echo "FAIL $$mode $$corner: see $(3)/$${mode}_$$corner.log"; failed=1; }; \
	done; done; exit $$failed
endef
final_netlist = $(FULL_$(1))/layout/final.v
final_spef    = $(FULL_$(1))/parasitics/$(2).spef
final_db      = $(FULL_$(1))/layout/final.odb
synth_netlist = build/$(1)/synth.v
flow_db       = build/$(1)/$(CHECK_STAGE).odb

# The full run reads the top's hand-off SDC of each mode and corner, whose port delays name the
# reference registers that the top's own sign-off took. Read on the flat netlist, the top's SDC
# would take the register nearest the mean over the partitions' registers too: a slice register,
# 9.5 ps later at SS than the top's own in release run 2.
FLAT_SDC := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  build/handoff/$(CHECK_TOP)/$(CHECK_TOP).$(mode)_$(corner).sdc))
flat-timing: $(FLAT_SDC)
	$(call flat_sessions,final_netlist,final_spef,$(CHECK_OUT)/flat,0,build/handoff/$(CHECK_TOP))

# The worst path of each side through chosen partition pins in the flat design of the full runs,
# for tracing budget lines: make flat-trace TRACE_PINS='u_slice3/rst_n' FLAT_MODES=func FLAT_CORNERS=SS
flat-trace: $(FLAT_SDC)
	$(if $(strip $(TRACE_PINS)),,$(error flat-trace: name the pins in TRACE_PINS))
	$(call flat_sessions,final_netlist,final_spef,$(CHECK_OUT)/flat_trace,0,build/handoff/$(CHECK_TOP),$(TRACE_PINS))

flat-timing-dry:
	$(call flat_sessions,synth_netlist,,$(CHECK_OUT)/flat_dry,1)

# Four-state simulation after reset: the final netlists with the kit's cell models, the
# synthesized ones as a dry run, and the RTL
reset-x-check:
	python3 flow/checks/reset_x_check.py --out $(CHECK_OUT)/reset_x/final \
	  --netlist $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(call final_netlist,$(level)))
reset-x-check-dry:
	python3 flow/checks/reset_x_check.py --out $(CHECK_OUT)/reset_x/synth \
	  --netlist $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(call synth_netlist,$(level)))
reset-x-check-rtl:
	python3 flow/checks/reset_x_check.py --out $(CHECK_OUT)/reset_x/rtl

# Utilization of each partition and SLVT share of each level, from signoff's final databases
# or from the flow's
# $(1) database of a level, $(2) log folder
define utilization
	@mkdir -p $(2)
	@failed=0; $(foreach level,$(CHECK_PARTITIONS),\
	  LEVEL=$(level) DB=$(call $(1),$(level)) openroad -no_init -exit flow/checks/utilization.tcl \
	    > $(2)/$(level).log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|Taps) ' $(2)/$(level).log || echo "FAIL $(level): see $(2)/$(level).log";) exit $$failed
endef
utilization-check:
	$(call utilization,final_db,$(CHECK_OUT)/utilization/final)
utilization-check-dry:
	$(call utilization,flow_db,$(CHECK_OUT)/utilization/$(CHECK_STAGE))

define slvt_share
	@failed=0; $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),\
	  python3 flow/checks/slvt_share.py $(level) $(call $(1),$(level)) || failed=1;) exit $$failed
endef
slvt-check:
	$(call slvt_share,final_db)
slvt-check-dry:
	$(call slvt_share,synth_netlist)

# Sensor supply from signoff's drop analysis of the top, or before it from our own analysis of
# the top's database at the typical corner
sensor-supply-check:
	python3 flow/checks/sensor_supply.py --netlist $(call final_netlist,$(CHECK_TOP)) --ir $(FULL_$(CHECK_TOP))/ir
sensor-supply-dry:
	@mkdir -p $(CHECK_OUT)/sensor_supply
	LEVEL=$(CHECK_TOP) THREADS=$(CHECK_THREADS) CORNER=TT DB=$(call flow_db,$(CHECK_TOP)) IR=$(CHECK_OUT)/sensor_supply/dry \
	  openroad -no_init -exit flow/checks/sensor_supply_dry.tcl > $(CHECK_OUT)/sensor_supply/dry.log 2>&1 \
	  || { tail -20 $(CHECK_OUT)/sensor_supply/dry.log; exit 1; }
	python3 flow/checks/sensor_supply.py --netlist build/$(CHECK_TOP)/synth.v --ir $(CHECK_OUT)/sensor_supply/dry

# Sensor keep-out on the top's final database, or on the flow's, whose placed stage has no
# wires and is read for its cells only
# $(1) database, $(2) log, $(3) 1 to read the cells only
define keepout
	@mkdir -p $(dir $(2))
	@DB=$(1) CELLS_ONLY=$(3) openroad -no_init -exit flow/checks/sensor_keepout.tcl > $(2) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE) ' $(2) || echo "FAIL keep-out: see $(2)"; exit $$status
endef
keepout-check:
	$(call keepout,$(call final_db,$(CHECK_TOP)),$(CHECK_OUT)/keepout/final.log,0)
keepout-check-dry:
	$(call keepout,$(call flow_db,$(CHECK_TOP)),$(CHECK_OUT)/keepout/$(CHECK_STAGE).log,$(if $(filter place,$(CHECK_STAGE)),1,0))

# M4.W.3 over the SRAMs nested in the top's GDS, which signoff judges there as empty cells. The
# check draws the SRAMs' LEF supply pins into a copy, as the safety partition's own run draws its
# black boxes, so that the partition's grid via pads on those pins merge with them again.
.PHONY: sram-pin-drc sram-pin-drc-case
SRAM_PIN_GDS ?= build/$(CHECK_TOP)/final.gds
sram-pin-drc:
	$(PYTHON_EXE) flow/checks/sram_pin_drc.py --gds $(SRAM_PIN_GDS) --out $(CHECK_OUT)/sram_pin_drc

# Its bad input: the same GDS as streamed, without the pins, where every pad stands alone
sram-pin-drc-case:
	@mkdir -p $(OWN_CASES)
	$(call own_failure,$(PYTHON_EXE) flow/checks/sram_pin_drc.py --without-pins --gds $(SRAM_PIN_GDS) \
	  --out $(OWN_CASES)/top_sram_pins_bare,top_sram_pins_bare,FAIL sram_pin_drc M4.W.3)

# Sensor configuration and readings against the sensor's Liberty at SS and FF, on the top's final
# netlist and its extracted parasitics
SENSOR_CORNERS ?= SS FF
sensor_session = CORNER=$(1) NETLIST=$(call final_netlist,$(CHECK_TOP)) SPEF=$(call final_spef,$(CHECK_TOP),$(1)) \
  OUT=$(2) sta -no_init -exit -threads $(CHECK_THREADS) flow/checks/sensor_interface.tcl
sensor-interface-check:
	@mkdir -p $(CHECK_OUT)/sensor_interface
	@failed=0; for corner in $(SENSOR_CORNERS); do \
	  $(call sensor_session,$$corner,$(CHECK_OUT)/sensor_interface) > $(CHECK_OUT)/sensor_interface/$$corner.log 2>&1 \
	    || failed=1; \
	  grep -E '^(PASS|FAIL) ' $(CHECK_OUT)/sensor_interface/$$corner.log \
	    || { echo "FAIL sensor interface $$corner: see $(CHECK_OUT)/sensor_interface/$$corner.log"; failed=1; }; \
	done; exit $$failed

# Feedthrough on the top's final netlist, or on its synthesized one
feedthrough-check:
	python3 flow/checks/feedthrough_check.py $(call final_netlist,$(CHECK_TOP))
feedthrough-check-dry:
	python3 flow/checks/feedthrough_check.py build/$(CHECK_TOP)/synth.v

# Proof behind the functional mode's setup false paths on the scan ports: each scan_in reaches
# only SI pins of flops whose SE comes from scan_en, and each scan_out is driven by a scan flop.
# On the final netlists, or on netlists written from the flow's databases of this stage.
scan-port-check:
	python3 flow/checks/scan_port_paths.py $(CHECK_TOP) \
	  $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(call final_netlist,$(level)))
# $(1) database, $(2) netlist to write; one shell command, so that foreach can repeat it
write_netlist = mkdir -p $(dir $(2)) && echo "read_db $(1); write_verilog $(2)" > $(2).tcl && \
  { openroad -no_init -exit $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; };
scan-port-check-dry:
	@$(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(call write_netlist,$(call flow_db,$(level)),$(CHECK_OUT)/scan_ports/$(level).v))
	python3 flow/checks/scan_port_paths.py $(CHECK_TOP) \
	  $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(CHECK_OUT)/scan_ports/$(level).v)

# Scan shift through every chain of each level, on the final database that its full signoff run
# judged. The chain list is the placement stage's: the slice's clock tree stage restitches its
# chains leaf by leaf but keeps each chain's clock, length, first and last flop, which is all that
# the list holds, and the later stages change only buffers and cell sizes. A chain that no longer
# matches its list fails.
scan-shift-check: $(SCAN_SHIFTS)
scan-shift-check-dry: $(SCAN_SHIFTS_DRY)
$(SCAN_SHIFTS): scan-shift-%:
	$(call scan_shift,$*,$(SCAN_SOURCE)/$*/final.odb,$(CHECK_OUT)/scan_shift/final/$*,$(if $(filter $*,$(CHECK_TOP)),$(PARTITION_CHAINS)))
$(SCAN_SHIFTS_DRY): scan-shift-dry-%:
	$(call scan_shift,$*,$(SCAN_SOURCE)/$*/$(CHECK_STAGE).odb,$(CHECK_OUT)/scan_shift/$(CHECK_STAGE)/$*,$(if $(filter $*,$(CHECK_TOP)),$(PARTITION_CHAINS)))

# Setup slack on global-route parasitics against signoff's extracted figures, endpoint by
# endpoint, for each level's grt.odb. A flow correlation, so it stays out of project-checks.
# RC=platform repeats it with the platform's layer RC alone.
CORRELATION_LEVELS ?= sxb_slice sxb_safety sxb_top
correlation-check:
	@mkdir -p $(CHECK_OUT)/correlation
	@failed=0; for level in $(CORRELATION_LEVELS); do \
	  LEVEL=$$level THREADS=$(CHECK_THREADS) PAIRS=$(CHECK_OUT)/correlation/$$level.tsv \
	  SIGNOFF_TSV=$(SIGNOFF_RUNS)/$$level.full/timing/func/SS/sta.tsv \
	  openroad -no_init -exit flow/checks/correlation.tcl > $(CHECK_OUT)/correlation/$$level.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) ' $(CHECK_OUT)/correlation/$$level.log || { echo "FAIL $$level: see $(CHECK_OUT)/correlation/$$level.log"; failed=1; }; \
	done; exit $$failed

# Layer RC fitted to signoff's extraction of each level, the source of the figures in
# flow/common.tcl
layer-rc:
	@mkdir -p $(CHECK_OUT)/correlation
	@for level in $(CORRELATION_LEVELS); do \
	  LEVEL=$$level GRT_DB=build/$$level/grt.odb ROUTED_DB=$(SIGNOFF_RUNS)/$$level.full/layout/final.odb \
	  SPEF=$(SIGNOFF_RUNS)/$$level.full/parasitics/SS.spef \
	  openroad -no_init -python -exit flow/checks/layer_rc.py > $(CHECK_OUT)/correlation/$$level.layer_rc.log 2>&1 \
	  || { tail -20 $(CHECK_OUT)/correlation/$$level.layer_rc.log; exit 1; }; \
	  sed -n '/ SIGNAL: /,$$p' $(CHECK_OUT)/correlation/$$level.layer_rc.log; \
	done

# Its bad input: the safety partition's sign-off figures read 100 ps worse on every endpoint
correlation-case:
	@mkdir -p $(OWN_CASES)
	python3 tests/cases/safety_slack_shifted.py $(FULL_sxb_safety)/timing/func/SS/sta.tsv $(OWN_CASES)/safety_slack_shifted.tsv
	$(call own_failure,LEVEL=sxb_safety THREADS=$(CHECK_THREADS) SIGNOFF_TSV=$(OWN_CASES)/safety_slack_shifted.tsv \
	  openroad -no_init -exit flow/checks/correlation.tcl,safety_slack_shifted,FAIL worst_slack)

# Each check above fails on its bad input in tests/cases. The inputs are damaged copies of what
# the flow has built, which is not rebuilt here.
OWN_CASES := $(CHECK_OUT)/cases
define own_failure
	@if $(1) > $(OWN_CASES)/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(OWN_CASES)/$(2).log || { echo "$(2): no '$(3)' in $(OWN_CASES)/$(2).log"; exit 1; }
	@echo "$(2): fails as it should ($(3))"
endef
define own_damage
	@GOOD_DB=$(1) BAD_DB=$(OWN_CASES)/$(2).odb BAD_NETLIST=$(OWN_CASES)/$(2).v \
	  openroad -no_init -exit tests/cases/$(2).tcl > $(OWN_CASES)/$(2).damage.log 2>&1 \
	  || { echo "$(2): damage failed, see $(OWN_CASES)/$(2).damage.log"; exit 1; }
endef
CASE_NETLISTS = $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),NETLIST_$(level)=$(if $(filter $(level),$(CHECK_TOP)),$(1),build/$(level)/synth.v))

own-check-cases:
	@for file in build/sxb_top/synth.v build/sxb_slice/synth.v build/sxb_safety/synth.v $(call flow_db,sxb_top) $(call flow_db,sxb_safety); do \
	  test -f $$file || { echo "$$file missing: build it with the flow first"; exit 1; }; done
	@mkdir -p $(OWN_CASES)
	python3 tests/cases/slice1_slow_feed.py build/sxb_top/synth.v $(OWN_CASES)/slice1_slow_feed.v
	$(call own_failure,MODE=func CORNER=SS TOP=$(CHECK_TOP) PARTITIONS="$(CHECK_PARTITIONS)" DRY=1 \
	  OUT=$(OWN_CASES)/slice1_slow_feed $(call CASE_NETLISTS,$(OWN_CASES)/slice1_slow_feed.v) \
	  sta -no_init -exit -threads $(CHECK_THREADS) flow/checks/flat_timing.tcl,slice1_slow_feed,FAIL budget u_slice1 in setup)
	python3 tests/cases/slice_clock_cut.py build/sxb_slice/synth.v $(OWN_CASES)/slice_clock_cut.v
	$(call own_failure,MODE=func CORNER=SS TOP=$(CHECK_TOP) PARTITIONS="$(CHECK_PARTITIONS)" DRY=1 \
	  OUT=$(OWN_CASES)/slice_clock_cut NETLIST_sxb_top=build/sxb_top/synth.v NETLIST_sxb_slice=$(OWN_CASES)/slice_clock_cut.v \
	  NETLIST_sxb_safety=build/sxb_safety/synth.v \
	  sta -no_init -exit -threads $(CHECK_THREADS) flow/checks/flat_timing.tcl,slice_clock_cut,FAIL reference u_slice0)
	$(call own_damage,$(call flow_db,sxb_top),top_unreset_credit)
	$(call own_failure,python3 flow/checks/reset_x_check.py --out $(OWN_CASES)/top_unreset_credit \
	  --netlist $(OWN_CASES)/top_unreset_credit.v build/sxb_slice/synth.v build/sxb_safety/synth.v,top_unreset_credit,FAIL ini0_credit)
	$(call own_damage,$(call flow_db,sxb_safety),safety_blocked_core)
	$(call own_failure,LEVEL=sxb_safety DB=$(OWN_CASES)/safety_blocked_core.odb \
	  openroad -no_init -exit flow/checks/utilization.tcl,safety_blocked_core,FAIL utilization)
	python3 tests/cases/safety_slvt_heavy.py build/sxb_safety/synth.v $(OWN_CASES)/safety_slvt_heavy.v
	$(call own_failure,python3 flow/checks/slvt_share.py sxb_safety $(OWN_CASES)/safety_slvt_heavy.v,safety_slvt_heavy,FAIL slvt_share)
	@LEVEL=$(CHECK_TOP) THREADS=$(CHECK_THREADS) CORNER=TT DB=$(call flow_db,sxb_top) IR=$(OWN_CASES)/sensor_supply \
	  openroad -no_init -exit flow/checks/sensor_supply_dry.tcl > $(OWN_CASES)/sensor_supply.log 2>&1
	python3 tests/cases/sensor_vss_rise.py $(OWN_CASES)/sensor_supply $(OWN_CASES)/sensor_vss_rise build/$(CHECK_TOP)/synth.v
	$(call own_failure,python3 flow/checks/sensor_supply.py --netlist build/$(CHECK_TOP)/synth.v \
	  --ir $(OWN_CASES)/sensor_vss_rise,sensor_vss_rise,FAIL sensor_supply)
	$(call own_damage,$(call flow_db,sxb_top),top_cell_in_sensor_halo)
	$(call own_failure,DB=$(OWN_CASES)/top_cell_in_sensor_halo.odb CELLS_ONLY=1 \
	  openroad -no_init -exit flow/checks/sensor_keepout.tcl,top_cell_in_sensor_halo,FAIL sensor_cells)
	$(call own_damage,$(call flow_db,sxb_top),top_wire_over_sensor)
	$(call own_failure,DB=$(OWN_CASES)/top_wire_over_sensor.odb \
	  openroad -no_init -exit flow/checks/sensor_keepout.tcl,top_wire_over_sensor,FAIL sensor_routing)
	$(call own_damage,$(call flow_db,sxb_top),top_sensor_unblocked)
	$(call own_failure,LEVEL=sxb_top DB=$(OWN_CASES)/top_sensor_unblocked.odb \
	  openroad -no_init -exit flow/checks/floorplan_check.tcl,top_sensor_unblocked,FAIL sensor_routing)
	python3 tests/cases/top_feedthrough_swapped.py build/sxb_top/synth.v $(OWN_CASES)/top_feedthrough_swapped.v
	$(call own_failure,python3 flow/checks/feedthrough_check.py $(OWN_CASES)/top_feedthrough_swapped.v,top_feedthrough_swapped,FAIL bit_order)
	$(call own_damage,$(call flow_db,sxb_top),top_feedthrough_bypass)
	$(call own_failure,python3 flow/checks/feedthrough_check.py $(OWN_CASES)/top_feedthrough_bypass.v,top_feedthrough_bypass,FAIL stages)
	@$(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(call write_netlist,$(call flow_db,$(level)),$(OWN_CASES)/scan_$(level).v))
	python3 tests/cases/top_scan_in_to_d.py $(OWN_CASES)/scan_sxb_top.v $(OWN_CASES)/top_scan_in_to_d.v
	$(call own_failure,python3 flow/checks/scan_port_paths.py $(CHECK_TOP) $(OWN_CASES)/top_scan_in_to_d.v \
	  $(foreach level,$(CHECK_PARTITIONS),$(OWN_CASES)/scan_$(level).v),top_scan_in_to_d,pin D takes the scan data)

# Two chains of the safety partition's final database that swap their tails must fail the shift
scan-shift-case:
	@mkdir -p $(OWN_CASES)
	$(call own_damage,$(SCAN_SOURCE)/sxb_safety/final.odb,safety_chains_crossed)
	$(call own_failure,$(call scan_shift,sxb_safety,$(OWN_CASES)/safety_chains_crossed.odb,$(OWN_CASES)/safety_chains_crossed),safety_chains_crossed,FAIL scan_out)

# Asynchronous reset paths to macro and partition pins on the top's synthesized netlist, and the
# bad input that it must fail on: the sensor's cfg_we gated by the ring reset
.PHONY: reset-path-check reset-path-case
reset-path-check: build/sxb_top/synth.v
	python3 flow/checks/reset_paths.py build/sxb_top/synth.v
reset-path-case: build/sxb_top/synth.v
	@mkdir -p $(OWN_CASES)
	python3 tests/cases/sensor_gated_strobe.py build/sxb_top/synth.v $(OWN_CASES)/sensor_gated_strobe.v
	$(call own_failure,python3 flow/checks/reset_paths.py $(OWN_CASES)/sensor_gated_strobe.v,sensor_gated_strobe,FAIL ring_rst_n reaches macro pin u_sensor/cfg_we)

# A sensor whose readings come 5,600 ps after its clock edge must fail the interface check
sensor-interface-case:
	@mkdir -p $(OWN_CASES)
	python3 tests/cases/sensor_late_readings.py views/vt_monitor_ss.lib $(OWN_CASES)/sensor_late_readings.lib
	$(call own_failure,SENSOR_LIB=$(OWN_CASES)/sensor_late_readings.lib \
	  $(call sensor_session,SS,$(OWN_CASES)/sensor_late_readings),sensor_late_readings,FAIL readings capture SS)
