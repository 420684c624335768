# ============================================================================
# Makefile : request decoder build, flow and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN       := request_decoder
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_THREADS  ?= 8

export DESIGN FLOW_HOME PLATFORM_DIR

# The RTL files in the order that sign-off reads them
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# ============================================================================
# Flow settings
# ============================================================================

CLOCK_PERIOD_PS      := 943
CLOCK_GATE_MIN_WIDTH := 32
CORE_UTILIZATION     := 0.54
DIE_ASPECT           := 1.6
PLACE_DENSITY        := 0.65
HOLD_MARGIN_PS       := 15
ROUTE_SETUP_MARGIN_PS := 20
LAYER_ADJUSTMENT     := M2:0.6 M3:0.45 M4-M7:0.15
# Up to nine passes: the route repairs of Runs 16 and 19 routed every net clean in passes 6 and 4
DROUTE_END_ITER      := 8
# New sessions of the route repair's detailed routing after DRT-1231 on an untouched net
DROUTE_RETRIES       := 4
# The route repair, the route ECO and B0 route every net again on its guides.
# Among the standing wires the router stops on DRT-1231 at an untouched scan
# enable pin (u_media_queue0.entries[4][43]_reg/SE) even where no net lacks
# wires: its first pass on Run 22's route repair database, unchanged, read
# 1,385 violations at 80% and stopped there (runs/23_reroute.rst).
REPAIR_REROUTE       := all
ECO_REROUTE          := all
B0_REROUTE           := all
GDS_ALLOW_EMPTY      := fake.*
# B0 ECO: the margin over the B0 port budgets and the hold margin of its repairs
B0_PORT_MARGIN_PS    := 15
B0_HOLD_MARGIN_PS    := 10
# The route ECO's setup margin: sign-off read +17.3 ps at SS on Run 22's
# repaired database, and the round should change little beyond slew and hold
ECO_SETUP_MARGIN_PS  := 5
# and its hold margin: it routes only its touched nets again, so its reading
# moves little, and every hold cell also costs setup
ECO_HOLD_MARGIN_PS   := 8
# and its slew target, 10% under the 320 ps limit, since B0 routes every net
# again: in Run 24 B0's reroute took a net that A0 signed off to 334.6 ps
ROUTE_SLEW_TARGET_PS := 288
# B0's last setup ECO swaps cells on paths below this margin (route_vt_swap.tcl)
B0_SETUP_MARGIN_PS   := 10

FLOW     := build/flow
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)

SYNTH_SETTINGS      := CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) CLOCK_GATE_MIN_WIDTH=$(CLOCK_GATE_MIN_WIDTH)
FLOORPLAN_SETTINGS  := CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_ASPECT=$(DIE_ASPECT)
PLACEMENT_SETTINGS  := PLACE_DENSITY=$(PLACE_DENSITY) SDC_FILE=constraints/func.sdc
CLOCK_SETTINGS      := HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) SDC_FILE=constraints/func.sdc
ROUTE_SETTINGS      := $(CLOCK_SETTINGS) SETUP_MARGIN_PS=$(ROUTE_SETUP_MARGIN_PS) LAYER_ADJUSTMENT='$(LAYER_ADJUSTMENT)'
# The hold repairs on the routed database run once a mode at FF. The flow
# times in the functional mode; in the shift mode the AXI4-Lite inputs count
# from core_clk's mean arrival, about 20 ps ahead of the axil_clk leaves,
# and Run 24's sign-off read hold -1.9 ps at FF there, on 7 endpoints that
# no functional-mode session sees.
SHIFT_HOLD          := SDC_FILE=constraints/shift.sdc
B0_SHIFT_HOLD       := SDC_FILE=constraints/b0/shift.sdc
B0_SETTINGS         := HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) B0_HOLD_MARGIN_PS=$(B0_HOLD_MARGIN_PS) \
                       B0_PORT_MARGIN_PS=$(B0_PORT_MARGIN_PS) SDC_FILE=constraints/b0/func.sdc

NETLIST      := $(FLOW)/synth/$(DESIGN).v
CELL_COUNT   := $(FLOW)/units/cell_count.rpt
SCAN_DB      := $(FLOW)/scan/2_scan.odb
FLOORPLAN_DB := $(FLOW)/floorplan/3_floorplan.odb
GRID_DB      := $(FLOW)/power_grid/4_power_grid.odb
GLOBAL_DB    := $(FLOW)/global_place/5_global_place.odb
DETAIL_DB    := $(FLOW)/detail_place/6_detail_place.odb
CLOCK_DB     := $(FLOW)/clock_tree/7_clock_tree.odb
GROUTE_DB    := $(FLOW)/global_route/8_global_route.odb
DROUTE_DB    := $(FLOW)/detail_route/9_detail_route.odb
REPAIR_DB    := $(FLOW)/route_repair/10_route_repair.odb
ECO_DB       := $(FLOW)/route_eco/11_route_eco.odb
FINAL_DB     := $(FLOW)/final/$(DESIGN).odb
FINAL_GDS    := $(FLOW)/final/$(DESIGN).gds

# Rounds of repair and routing of every net after the detailed route stage.
# 2: the route repair, then the route ECO on its result. 1: the route ECO
# alone, on the detailed route stage's database, with the route repair's
# setup margin and hold buffer share, and ONE_ROUND_HOLD_MARGIN_PS at FF;
# it saves one routing of every net (65 to 77 minutes at 12 threads). In
# Run 26, on Run 25's detailed route, sign-off read hold -4.1 ps at FF on
# two endpoints after it, so A0 did not sign off. In Run 25 the route repair's reroute
# took FF hold from +8.0 ps to -2.6 ps. On Run 25's detailed route a hold
# margin of 12 ps took 144 hold buffers and kept setup at +17.8 ps at SS,
# and 15 ps took 326 and left +1.9 ps (specification, section 7.9). The
# default keeps the stamps of earlier build folders.
ROUTE_ROUNDS             ?= 2
ONE_ROUND_HOLD_MARGIN_PS := 12
ifeq ($(ROUTE_ROUNDS),2)
ECO_INPUT_DB             := $(REPAIR_DB)
ECO_ROUND_HOLD_MARGIN_PS := $(ECO_HOLD_MARGIN_PS)
ECO_ROUND_SETUP_MARGIN_PS := $(ECO_SETUP_MARGIN_PS)
ECO_HOLD_BUFFER_PERCENT  := 2
ECO_ROUND_STAMP          :=
else ifeq ($(ROUTE_ROUNDS),1)
ECO_INPUT_DB             := $(DROUTE_DB)
ECO_ROUND_HOLD_MARGIN_PS := $(ONE_ROUND_HOLD_MARGIN_PS)
ECO_ROUND_SETUP_MARGIN_PS := $(ROUTE_SETUP_MARGIN_PS)
ECO_HOLD_BUFFER_PERCENT  := 20
ECO_ROUND_STAMP          := $(strip) ROUTE_ROUNDS=1 HOLD_BUFFER_PERCENT=20
else
$(error ROUTE_ROUNDS is '$(ROUTE_ROUNDS)'; it may be 1 or 2)
endif
B0_DIR       := $(FLOW)/b0
B0_GROUTE_DB := $(B0_DIR)/4_reroute_global.odb
B0_DB        := $(B0_DIR)/$(DESIGN).odb
B0_GDS       := $(B0_DIR)/$(DESIGN).gds

# ============================================================================
# Targets
# ============================================================================

.PHONY: flow synth cell-count scan floorplan power-grid global-place detail-place
.PHONY: clock-tree global-route detail-route route-repair route-eco final gds b0
.PHONY: ci-flow check-floorplan check-floorplan-bad check-flow-guards clean-flow

flow: detail-place cell-count

synth:        $(NETLIST)
cell-count:   $(CELL_COUNT)
scan:         $(SCAN_DB)
floorplan:    $(FLOORPLAN_DB)
power-grid:   $(GRID_DB)
global-place: $(GLOBAL_DB)
detail-place: $(DETAIL_DB)
clock-tree:   $(CLOCK_DB)
global-route: $(GROUTE_DB)
detail-route: $(DROUTE_DB)
route-repair: $(REPAIR_DB)
route-eco:    $(ECO_DB)
final:        $(FINAL_DB)
gds:          $(FINAL_GDS)
b0:           $(B0_GDS)

# Synthesis through global placement, then the floorplan and scan check, and
# each check seen to fail on a planted fault
ci-flow: global-place
	$(MAKE) check-floorplan CHECK_DB=$(GLOBAL_DB)
	$(MAKE) check-floorplan-bad
	$(MAKE) check-flow-guards
	$(MAKE) b0-budgets B0_BUDGET_DB=$(GLOBAL_DB)
	$(MAKE) b0-budgets-bad

clean-flow:
	rm -rf $(FLOW)

# ============================================================================
# Input stamps
# ============================================================================

# A stage runs again when the content of its inputs or its settings changes.
# Each stamp holds their hashes and is rewritten only when they differ.
define stamp
$(FLOW)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

OPEN_STAGE := flow/open_stage.tcl flow/libraries.tcl
TIMING     := flow/timing_setup.tcl flow/port_margin.tcl $(SDC_FILES)

$(eval $(call stamp,synth,design.json $(RTL_FILES) flow/synth.tcl flow/abc.script flow/libraries.tcl,$(SYNTH_SETTINGS)))
$(eval $(call stamp,units,design.json $(RTL_FILES) flow/synth.tcl flow/abc.script flow/libraries.tcl,$(SYNTH_SETTINGS)))
$(eval $(call stamp,scan,$(NETLIST) flow/scan_insert.tcl flow/libraries.tcl,))
$(eval $(call stamp,floorplan,$(SCAN_DB) flow/floorplan.tcl flow/check_macros.tcl $(OPEN_STAGE),$(FLOORPLAN_SETTINGS)))
$(eval $(call stamp,power_grid,$(FLOORPLAN_DB) flow/power_grid.tcl flow/check_supply.tcl $(OPEN_STAGE),))
$(eval $(call stamp,global_place,$(GRID_DB) flow/global_place.tcl flow/scan_stitch.tcl flow/check_constraints.tcl flow/check_supply.tcl $(OPEN_STAGE) $(TIMING),$(PLACEMENT_SETTINGS)))
$(eval $(call stamp,detail_place,$(GLOBAL_DB) flow/detail_place.tcl flow/check_supply.tcl $(OPEN_STAGE) $(TIMING),$(PLACEMENT_SETTINGS)))

OPEN_CORNERS := flow/open_corners.tcl flow/libraries.tcl flow/stage_report.tcl flow/check_supply.tcl

$(eval $(call stamp,clock_tree,$(DETAIL_DB) flow/clock_tree.tcl flow/clock_gate_split.tcl flow/clock_balance.tcl flow/clock_repair.tcl flow/hold_repair_fast.tcl flow/clock_finish.tcl flow/corner_report.tcl $(OPEN_STAGE) $(OPEN_CORNERS) $(TIMING),$(CLOCK_SETTINGS)))
$(eval $(call stamp,global_route,$(CLOCK_DB) flow/global_route.tcl $(OPEN_CORNERS) $(TIMING),$(ROUTE_SETTINGS)))
$(eval $(call stamp,detail_route,$(GROUTE_DB) flow/detail_route.tcl flow/route_in_detail.tcl $(OPEN_STAGE),DROUTE_END_ITER=$(DROUTE_END_ITER)))
$(eval $(call stamp,route_repair,$(DROUTE_DB) flow/extract_routes.tcl flow/route_repair.tcl flow/hold_repair_fast.tcl flow/setup_after_hold.tcl flow/route_reroute.tcl flow/route_detail_incremental.tcl flow/route_in_detail.tcl flow/netlist_diff.tcl flow/route_vt_swap.tcl flow/routed_timing.tcl $(OPEN_STAGE) $(OPEN_CORNERS) $(TIMING),$(CLOCK_SETTINGS) SETUP_MARGIN_PS=$(ROUTE_SETUP_MARGIN_PS) DROUTE_END_ITER=$(DROUTE_END_ITER) DROUTE_RETRIES=$(DROUTE_RETRIES) REPAIR_REROUTE=$(REPAIR_REROUTE) $(SHIFT_HOLD)))
$(eval $(call stamp,route_eco,$(ECO_INPUT_DB) flow/extract_routes.tcl flow/route_repair.tcl flow/route_slew_nets.tcl flow/hold_repair_fast.tcl flow/setup_after_hold.tcl flow/route_reroute.tcl flow/route_detail_incremental.tcl flow/route_in_detail.tcl flow/netlist_diff.tcl flow/route_vt_swap.tcl flow/routed_timing.tcl $(OPEN_STAGE) $(OPEN_CORNERS) $(TIMING),$(CLOCK_SETTINGS) HOLD_MARGIN_PS=$(ECO_ROUND_HOLD_MARGIN_PS) SETUP_MARGIN_PS=$(ECO_ROUND_SETUP_MARGIN_PS) DROUTE_END_ITER=$(DROUTE_END_ITER) DROUTE_RETRIES=$(DROUTE_RETRIES) ECO_REROUTE=$(ECO_REROUTE) $(SHIFT_HOLD) ROUTE_SLEW_TARGET_PS=$(ROUTE_SLEW_TARGET_PS)$(ECO_ROUND_STAMP)))
$(eval $(call stamp,final,$(ECO_DB) flow/final.tcl flow/check_supply.tcl $(OPEN_STAGE),))
$(eval $(call stamp,gds,$(FINAL_DB),$(GDS_ALLOW_EMPTY)))

B0_SDC_FILES := $(sort $(wildcard constraints/b0/*.sdc))
B0_ECO       := eco/b0_common.tcl eco/b0_port_margin.tcl eco/b0_repair.tcl eco/b0_hold_fast.tcl eco/b0_setup.tcl

$(eval $(call stamp,b0_repair,$(FINAL_DB) $(B0_ECO) flow/extract_routes.tcl flow/route_reroute.tcl flow/netlist_diff.tcl $(OPEN_STAGE) $(OPEN_CORNERS) $(TIMING) $(B0_SDC_FILES),$(B0_SETTINGS) $(B0_SHIFT_HOLD)))
$(eval $(call stamp,b0_route,$(B0_GROUTE_DB) flow/route_detail_incremental.tcl flow/route_in_detail.tcl flow/final.tcl flow/check_supply.tcl flow/extract_routes.tcl flow/route_vt_swap.tcl flow/routed_timing.tcl eco/b0_port_margin.tcl eco/b0_slew_swap.tcl $(OPEN_STAGE) $(OPEN_CORNERS) $(TIMING) $(B0_SDC_FILES),DROUTE_END_ITER=$(DROUTE_END_ITER) DROUTE_RETRIES=$(DROUTE_RETRIES) $(B0_SETTINGS) B0_SETUP_MARGIN_PS=$(B0_SETUP_MARGIN_PS) B0_REROUTE=$(B0_REROUTE)))
$(eval $(call stamp,b0_gds,$(B0_DB),$(GDS_ALLOW_EMPTY)))

FORCE:
.PHONY: FORCE

# ============================================================================
# Stages
# ============================================================================

$(NETLIST): $(FLOW)/synth.inputs
	@rm -f $@ && mkdir -p $(@D)
	$(SYNTH_SETTINGS) SYNTH_HIERARCHY=flat STAGE_DIR=$(@D) RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/cell_count.rpt

$(CELL_COUNT): $(FLOW)/units.inputs
	@rm -f $@ && mkdir -p $(@D)
	$(SYNTH_SETTINGS) SYNTH_HIERARCHY=units STAGE_DIR=$(@D) RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $@

$(SCAN_DB): $(FLOW)/scan.inputs
	@rm -f $@ && mkdir -p $(@D)
	NETLIST=$(NETLIST) STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/scan_insert.tcl 2>&1 | tee $(@D)/scan.log | grep -v STA-1212

$(FLOORPLAN_DB): $(FLOW)/floorplan.inputs
	@rm -f $@ && mkdir -p $(@D)
	$(FLOORPLAN_SETTINGS) INPUT_DB=$(SCAN_DB) STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log | grep -v PPL-0070

$(GRID_DB): $(FLOW)/power_grid.inputs
	@rm -f $@ && mkdir -p $(@D)
	INPUT_DB=$(FLOORPLAN_DB) STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/power_grid.tcl 2>&1 | tee $(@D)/power_grid.log

$(GLOBAL_DB): $(FLOW)/global_place.inputs
	@rm -f $@ && mkdir -p $(@D)
	$(PLACEMENT_SETTINGS) INPUT_DB=$(GRID_DB) STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(@D)/global_place.log | grep -v NesterovSolve

$(DETAIL_DB): $(FLOW)/detail_place.inputs
	@rm -f $@ && mkdir -p $(@D)
	$(PLACEMENT_SETTINGS) INPUT_DB=$(GLOBAL_DB) STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(@D)/detail_place.log
	@cat $(@D)/placed_timing.rpt

# The tree is built in a session with the SS views alone. The repairs that
# follow run in sessions of one corner each (open_corners.tcl says why):
# slew, setup and hold at SS, hold at FF, then setup at SS again with the
# legalization, and last the FF line of the report.
$(CLOCK_DB): $(FLOW)/clock_tree.inputs
	@rm -f $@ && mkdir -p $(@D)
	INPUT_DB=$(DETAIL_DB) STAGE_DIR=$(@D) SDC_FILE=constraints/func.sdc \
	  $(OPENROAD) flow/clock_tree.tcl 2>&1 | grep -v STA-1212 > $(@D)/clock_tree.log
	$(CLOCK_SETTINGS) CORNERS=slow INPUT_DB=$(@D)/7_1_clock_tree.odb OUTPUT_DB=$(@D)/7_2_clock_repair.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/clock_repair.tcl 2>&1 | grep -v STA-1212 > $(@D)/clock_repair.log
	$(CLOCK_SETTINGS) CORNERS=fast HOLD_BUFFER_PERCENT=40 INPUT_DB=$(@D)/7_2_clock_repair.odb OUTPUT_DB=$(@D)/7_3_hold_fast.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/hold_repair_fast.tcl 2>&1 | grep -v STA-1212 > $(@D)/hold_repair_fast.log
	$(CLOCK_SETTINGS) CORNERS=slow INPUT_DB=$(@D)/7_3_hold_fast.odb OUTPUT_DB=$(@D)/7_4_clock_finish.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/clock_finish.tcl 2>&1 | grep -v STA-1212 > $(@D)/clock_finish.log
	$(CLOCK_SETTINGS) CORNERS=fast INPUT_DB=$(@D)/7_4_clock_finish.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/corner_report.tcl 2>&1 | grep -v STA-1212 > $(@D)/corner_report.log
	@mv $(@D)/7_4_clock_finish.odb $@
	@cat $(@D)/timing.rpt

$(GROUTE_DB): $(FLOW)/global_route.inputs
	@rm -f $@ && mkdir -p $(@D)
	$(ROUTE_SETTINGS) CORNERS=slow INPUT_DB=$(CLOCK_DB) STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/global_route.tcl 2>&1 | grep -v STA-1212 > $(@D)/global_route.log
	@cat $(@D)/timing.rpt

$(DROUTE_DB): $(FLOW)/detail_route.inputs
	@rm -f $@ && mkdir -p $(@D)
	INPUT_DB=$(GROUTE_DB) STAGE_DIR=$(@D) DROUTE_END_ITER=$(DROUTE_END_ITER) \
	  $(OPENROAD) flow/detail_route.tcl 2>&1 | grep -v STA-1212 > $(@D)/detail_route.log
	@tail -20 $(@D)/detail_route.log

# Detailed routing of the nets without wires in the database $(1), written
# to $(2). After DRT-1231 on an untouched net, the routing starts again in a
# new session with that net unrouted too, at most DROUTE_RETRIES times
# (route_detail_incremental.tcl says why). $(3) names the stage in messages,
# and $(4) is all, to route every net again, or touched.
define route_detail_retries
	@rm -f $(2) $(@D)/route_detail_incremental_*.log; : > $(@D)/unroute_pins.txt; \
	for attempt in $$(seq 1 $$(($(DROUTE_RETRIES) + 1))); do \
	  log=$(@D)/route_detail_incremental_$$attempt.log; \
	  echo "route_detail_incremental.tcl, attempt $$attempt"; \
	  if INPUT_DB=$(1) REROUTE=$(4) UNROUTE_PINS=$(@D)/unroute_pins.txt OUTPUT_DB=$(2) \
	       STAGE_DIR=$(@D) DROUTE_END_ITER=$(DROUTE_END_ITER) \
	       $(OPENROAD) flow/route_detail_incremental.tcl 2>&1 | grep -v STA-1212 > $$log; then \
	    tail -20 $$log; break; \
	  fi; \
	  tail -20 $$log; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then \
	    echo "$(3): detailed routing failed without DRT-1231 (see $$log)"; exit 1; \
	  fi; \
	  if [ $$attempt -gt $(DROUTE_RETRIES) ]; then \
	    echo "$(3): DRT-1231 on $$pin after $(DROUTE_RETRIES) retries (see $$log)"; exit 1; \
	  fi; \
	  echo "$(3): DRT-1231 on $$pin, routing again with its net unrouted"; \
	  printf '%s\n' "$$pin" >> $(@D)/unroute_pins.txt; \
	done
endef

# The last setup ECO on a routed database $(1), written to $(2), with the
# settings $(3): its own extraction, then LVT to SLVT swaps on the paths
# below the setup margin, which change no wire (route_vt_swap.tcl).
define vt_swap
	INPUT_DB=$(1) OUTPUT_SPEF=$(@D)/rerouted.spef \
	  $(OPENROAD) flow/extract_routes.tcl 2>&1 | grep -v STA-1212 > $(@D)/extract_rerouted.log
	$(3) CORNERS='slow fast' INPUT_DB=$(1) ROUTED_SPEF=$(@D)/rerouted.spef OUTPUT_DB=$(2) STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/route_vt_swap.tcl 2>&1 | grep -v STA-1212 > $(@D)/route_vt_swap.log
	@grep -hE '^(before swap|round|after swap|swapped cells)' $(@D)/route_vt_swap.log
endef

# Repair on the extracted routes, as an ECO on the routed database. The
# parasitics are extracted in a session of their own, which writes no
# database. Only the nets of new, resized and moved cells are routed again,
# globally and then in detail among the standing wires. After DRT-1231 on
# an untouched net, the detailed routing starts again in a new session with
# that net unrouted too, at most DROUTE_RETRIES times
# (route_detail_incremental.tcl says why).
$(REPAIR_DB): $(FLOW)/route_repair.inputs
	@rm -f $@ && mkdir -p $(@D)
	INPUT_DB=$(DROUTE_DB) OUTPUT_SPEF=$(@D)/routed.spef \
	  $(OPENROAD) flow/extract_routes.tcl 2>&1 | grep -v STA-1212 > $(@D)/extract_routes.log
	$(CLOCK_SETTINGS) SETUP_MARGIN_PS=$(ROUTE_SETUP_MARGIN_PS) CORNERS=slow HOLD_BUFFER_PERCENT=20 INPUT_DB=$(DROUTE_DB) ROUTED_SPEF=$(@D)/routed.spef \
	  NETLIST_STATE=$(@D)/routed_netlist.txt OUTPUT_DB=$(@D)/10_1_repair_slow.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/route_repair.tcl 2>&1 | grep -v STA-1212 > $(@D)/route_repair.log
	$(CLOCK_SETTINGS) HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) CORNERS=fast HOLD_BUFFER_PERCENT=20 INPUT_DB=$(@D)/10_1_repair_slow.odb ROUTED_SPEF=$(@D)/routed.spef \
	  OUTPUT_DB=$(@D)/10_2_hold_fast.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/hold_repair_fast.tcl 2>&1 | grep -v STA-1212 > $(@D)/hold_repair_fast.log
	$(CLOCK_SETTINGS) HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(SHIFT_HOLD) CORNERS=fast HOLD_BUFFER_PERCENT=20 INPUT_DB=$(@D)/10_2_hold_fast.odb ROUTED_SPEF=$(@D)/routed.spef \
	  OUTPUT_DB=$(@D)/10_2_hold_shift.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/hold_repair_fast.tcl 2>&1 | grep -v STA-1212 > $(@D)/hold_repair_shift.log
	$(CLOCK_SETTINGS) SETUP_MARGIN_PS=$(ROUTE_SETUP_MARGIN_PS) CORNERS=slow INPUT_DB=$(@D)/10_2_hold_shift.odb ROUTED_SPEF=$(@D)/routed.spef \
	  NETLIST_STATE=$(@D)/routed_netlist.txt NETLIST_DIFF=$(@D)/repair_diff.txt STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/setup_after_hold.tcl 2>&1 | grep -v STA-1212 > $(@D)/setup_after_hold.log
	INPUT_DB=$(DROUTE_DB) NETLIST_DIFF=$(@D)/repair_diff.txt OUTPUT_DB=$(@D)/10_3_reroute_global.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/route_reroute.tcl 2>&1 | grep -v STA-1212 > $(@D)/route_reroute.log
	$(call route_detail_retries,$(@D)/10_3_reroute_global.odb,$(@D)/10_4_reroute.odb,route repair,$(REPAIR_REROUTE))
	$(call vt_swap,$(@D)/10_4_reroute.odb,$(@D)/10_5_vt_swap.odb,$(CLOCK_SETTINGS) SETUP_MARGIN_PS=$(ROUTE_SETUP_MARGIN_PS))
	@mv $(@D)/10_5_vt_swap.odb $@
	@grep -hE '^(before repair|after repair|before FF|after FF|after setup|netlist diff|cells new|changed cells|nets rerouted|route_detail_incremental:|detailed routing:|before swap|after swap|swapped cells)' \
	  $(@D)/route_repair.log $(@D)/hold_repair_fast.log $(@D)/hold_repair_shift.log $(@D)/setup_after_hold.log \
	  $(@D)/route_reroute.log $(@D)/route_detail_incremental_*.log $(@D)/route_vt_swap.log

# The last round on the routed database: slew, setup and SS hold repair, FF
# hold repair, on the extraction of the route repair's result, then every
# net routed again on its guides (ECO_REROUTE) and the threshold-swap step
# on the result. Run 22's route
# repair routed every net again after its repairs, and sign-off then read
# 33 pins over the slew limit on one scan enable net (0.408 ns against
# 0.32, from 0.172 ns in Run 21 on the same net) and hold at FF -2.3 ps at
# a tag SRAM's write data, on nets that the repair had left alone.
$(ECO_DB): $(FLOW)/route_eco.inputs
	@rm -f $@ && mkdir -p $(@D)
	INPUT_DB=$(ECO_INPUT_DB) OUTPUT_SPEF=$(@D)/routed.spef \
	  $(OPENROAD) flow/extract_routes.tcl 2>&1 | grep -v STA-1212 > $(@D)/extract_routes.log
	$(CLOCK_SETTINGS) HOLD_MARGIN_PS=$(ECO_ROUND_HOLD_MARGIN_PS) SETUP_MARGIN_PS=$(ECO_ROUND_SETUP_MARGIN_PS) CORNERS=slow HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) INPUT_DB=$(ECO_INPUT_DB) ROUTED_SPEF=$(@D)/routed.spef \
	  NETLIST_STATE=$(@D)/routed_netlist.txt OUTPUT_DB=$(@D)/11_1_repair_slow.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/route_repair.tcl 2>&1 | grep -v STA-1212 > $(@D)/route_repair.log
	$(CLOCK_SETTINGS) HOLD_MARGIN_PS=$(ECO_ROUND_HOLD_MARGIN_PS) CORNERS=fast HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) INPUT_DB=$(@D)/11_1_repair_slow.odb ROUTED_SPEF=$(@D)/routed.spef \
	  OUTPUT_DB=$(@D)/11_2_hold_fast.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/hold_repair_fast.tcl 2>&1 | grep -v STA-1212 > $(@D)/hold_repair_fast.log
	$(CLOCK_SETTINGS) HOLD_MARGIN_PS=$(ECO_ROUND_HOLD_MARGIN_PS) $(SHIFT_HOLD) CORNERS=fast HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) INPUT_DB=$(@D)/11_2_hold_fast.odb ROUTED_SPEF=$(@D)/routed.spef \
	  OUTPUT_DB=$(@D)/11_2_hold_shift.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/hold_repair_fast.tcl 2>&1 | grep -v STA-1212 > $(@D)/hold_repair_shift.log
	$(CLOCK_SETTINGS) ROUTE_SLEW_TARGET_PS=$(ROUTE_SLEW_TARGET_PS) CORNERS=slow INPUT_DB=$(@D)/11_2_hold_shift.odb ROUTED_SPEF=$(@D)/routed.spef \
	  OUTPUT_DB=$(@D)/11_2_slew.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/route_slew_nets.tcl 2>&1 | grep -v STA-1212 > $(@D)/route_slew_nets.log
	$(CLOCK_SETTINGS) HOLD_MARGIN_PS=$(ECO_ROUND_HOLD_MARGIN_PS) SETUP_MARGIN_PS=$(ECO_ROUND_SETUP_MARGIN_PS) CORNERS=slow INPUT_DB=$(@D)/11_2_slew.odb ROUTED_SPEF=$(@D)/routed.spef \
	  NETLIST_STATE=$(@D)/routed_netlist.txt NETLIST_DIFF=$(@D)/repair_diff.txt STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/setup_after_hold.tcl 2>&1 | grep -v STA-1212 > $(@D)/setup_after_hold.log
	INPUT_DB=$(ECO_INPUT_DB) NETLIST_DIFF=$(@D)/repair_diff.txt OUTPUT_DB=$(@D)/11_3_reroute_global.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/route_reroute.tcl 2>&1 | grep -v STA-1212 > $(@D)/route_reroute.log
	$(call route_detail_retries,$(@D)/11_3_reroute_global.odb,$(@D)/11_4_reroute.odb,route ECO,$(ECO_REROUTE))
	$(call vt_swap,$(@D)/11_4_reroute.odb,$(@D)/11_5_vt_swap.odb,$(CLOCK_SETTINGS) SETUP_MARGIN_PS=$(ECO_ROUND_SETUP_MARGIN_PS))
	@mv $(@D)/11_5_vt_swap.odb $@
	@grep -hE '^(before repair|after repair|before FF|after FF|after setup|netlist diff|cells new|changed cells|nets rerouted|nets of|nets over|route_detail_incremental:|detailed routing:)' \
	  $(@D)/route_repair.log $(@D)/hold_repair_fast.log $(@D)/hold_repair_shift.log $(@D)/route_slew_nets.log $(@D)/setup_after_hold.log \
	  $(@D)/route_reroute.log $(@D)/route_detail_incremental_*.log $(@D)/route_vt_swap.log

$(FINAL_DB): $(FLOW)/final.inputs
	@rm -f $@ && mkdir -p $(@D)
	INPUT_DB=$(ECO_DB) STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/final.tcl 2>&1 | grep -v STA-1212 > $(@D)/final.log

# The stream takes the kit's cell layouts and the platform's layer map. The
# fakeram and fakeregfile macros have no layout and stay empty cells.
LEF_FILES       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)
CELL_GDS        := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The GDS of the DEF that the final stage wrote in the target's folder. The
# technology file lies beside the DEF, since its LEF paths count from there.
define stream_gds
	@rm -f $@
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(LEF_FILES) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(@D)/$(DESIGN).def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/stream.log
endef

$(FINAL_GDS): $(FLOW)/gds.inputs
	$(stream_gds)

# ============================================================================
# B0 ECO
# ============================================================================

# The B0 revision, made from the A0 final database by script: the miss and
# fill pins move to the south edge, their port buffers and tie cells follow
# them, and the moved nets get buffers, then setup and hold repair against
# the B0 budgets with the clock tree held, in sessions of one corner each as
# in the route repair. The changes are applied to the A0 routing with the
# router watching, their nets get new guides, and every net is then routed
# again on its guides (B0_REROUTE).
$(B0_GROUTE_DB): $(FLOW)/b0_repair.inputs
	@rm -f $@ && mkdir -p $(@D)
	INPUT_DB=$(FINAL_DB) OUTPUT_SPEF=$(@D)/a0_routed.spef \
	  $(OPENROAD) flow/extract_routes.tcl 2>&1 | grep -v STA-1212 > $(@D)/extract_routes.log
	$(B0_SETTINGS) CORNERS=slow INPUT_DB=$(FINAL_DB) A0_SPEF=$(@D)/a0_routed.spef PINS_DB=$(@D)/1_pins.odb \
	  NETLIST_STATE=$(@D)/a0_netlist.txt OUTPUT_DB=$(@D)/2_repair_slow.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) eco/b0_repair.tcl 2>&1 | grep -v STA-1212 > $(@D)/b0_repair.log
	$(B0_SETTINGS) CORNERS=fast INPUT_DB=$(@D)/2_repair_slow.odb A0_SPEF=$(@D)/a0_routed.spef \
	  NETLIST_STATE=$(@D)/a0_netlist.txt OUTPUT_DB=$(@D)/3_hold_fast.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) eco/b0_hold_fast.tcl 2>&1 | grep -v STA-1212 > $(@D)/b0_hold_fast.log
	$(B0_SETTINGS) $(B0_SHIFT_HOLD) CORNERS=fast INPUT_DB=$(@D)/3_hold_fast.odb A0_SPEF=$(@D)/a0_routed.spef \
	  NETLIST_STATE=$(@D)/a0_netlist.txt OUTPUT_DB=$(@D)/3_1_hold_shift.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) eco/b0_hold_fast.tcl 2>&1 | grep -v STA-1212 > $(@D)/b0_hold_shift.log
	$(B0_SETTINGS) CORNERS=slow INPUT_DB=$(@D)/3_1_hold_shift.odb A0_SPEF=$(@D)/a0_routed.spef \
	  NETLIST_STATE=$(@D)/a0_netlist.txt NETLIST_DIFF=$(@D)/b0_diff.txt STAGE_DIR=$(@D) \
	  $(OPENROAD) eco/b0_setup.tcl 2>&1 | grep -v STA-1212 > $(@D)/b0_setup.log
	INPUT_DB=$(@D)/1_pins.odb NETLIST_DIFF=$(@D)/b0_diff.txt OUTPUT_DB=$(@D)/4_reroute.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/route_reroute.tcl 2>&1 | grep -v STA-1212 > $(@D)/route_reroute.log
	@mv $(@D)/4_reroute.odb $@
	@grep -hE '^(b0:|before repair|after repair|before FF|after FF|after setup|netlist diff|cells new|changed cells|nets)' \
	  $(@D)/b0_repair.log $(@D)/b0_hold_fast.log $(@D)/b0_hold_shift.log $(@D)/b0_setup.log $(@D)/route_reroute.log

$(B0_DB): $(FLOW)/b0_route.inputs
	@rm -f $@
	$(call route_detail_retries,$(B0_GROUTE_DB),$(@D)/5_route.odb,b0,$(B0_REROUTE))
	$(call vt_swap,$(@D)/5_route.odb,$(@D)/6_vt_swap.odb,$(B0_SETTINGS) SETUP_MARGIN_PS=$(B0_SETUP_MARGIN_PS) PORT_MARGIN_TCL=eco/b0_port_margin.tcl)
	$(B0_SETTINGS) SDC_FILE=constraints/b0/shift.sdc CORNERS='slow fast' INPUT_DB=$(@D)/6_vt_swap.odb ROUTED_SPEF=$(@D)/rerouted.spef \
	  PORT_MARGIN_TCL=eco/b0_port_margin.tcl OUTPUT_DB=$(@D)/6_1_slew_swap.odb \
	  $(OPENROAD) eco/b0_slew_swap.tcl 2>&1 | grep -v STA-1212 > $(@D)/b0_slew_swap.log
	@grep -h '^b0 slew' $(@D)/b0_slew_swap.log
	INPUT_DB=$(@D)/6_1_slew_swap.odb STAGE_DIR=$(@D) \
	  $(OPENROAD) flow/final.tcl 2>&1 | grep -v STA-1212 > $(@D)/final.log

$(B0_GDS): $(FLOW)/b0_gds.inputs
	$(stream_gds)

# ============================================================================
# Floorplan and scan check
# ============================================================================

CHECK_DB ?= $(DETAIL_DB)

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CORE_UTILIZATION=$(CORE_UTILIZATION) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a copy of the placed design with a rotated macro, a
# media pin on the wrong edge, a cut scan chain and a signal wire on M8.
BAD_DIR    := $(FLOW)/bad_floorplan
BAD_CHECKS := macro_orientation east_pins scan_chains signal_wire_layers

check-floorplan-bad: $(GLOBAL_DB)
	@mkdir -p $(BAD_DIR)
	INPUT_DB=$(GLOBAL_DB) OUTPUT_DB=$(BAD_DIR)/bad.odb $(OPENROAD) tests/cases/bad_floorplan.tcl > $(BAD_DIR)/plant.log
	@CHECK_DB=$(BAD_DIR)/bad.odb CORE_UTILIZATION=$(CORE_UTILIZATION) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BAD_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^(FAIL|NOTE)' $(BAD_DIR)/check.log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed the bad floorplan"; exit 1; fi; \
	for check in $(BAD_CHECKS); do \
	  grep -q "^FAIL $$check:" $(BAD_DIR)/check.log || { echo "check_floorplan missed the fault for $$check"; exit 1; }; \
	done; \
	echo "check_floorplan rejected every planted fault"

# ============================================================================
# Flow checks on planted faults
# ============================================================================

# The flow's own checks must stop a stage on an unmatched constraint name, an
# unconstrained endpoint, overlapping macros and an unconnected supply pin.
GUARDS := constraint_name endpoint macro supply

check-flow-guards: $(GLOBAL_DB)
	@mkdir -p $(BAD_DIR)
	@for guard in $(GUARDS); do \
	  GUARD=$$guard INPUT_DB=$(GLOBAL_DB) SDC_FILE=constraints/func.sdc \
	    $(OPENROAD) tests/cases/flow_guards.tcl > $(BAD_DIR)/guard_$$guard.log 2>&1; \
	  grep -E '^(REJECTED|MISSED)' $(BAD_DIR)/guard_$$guard.log || { tail -5 $(BAD_DIR)/guard_$$guard.log; exit 1; }; \
	  grep -q '^REJECTED' $(BAD_DIR)/guard_$$guard.log || exit 1; \
	done

# ============================================================================
# Models, benches and sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/request_decoder.toml
B0_CONFIG      := signoff/request_decoder_b0.toml
SIGNOFF_CORES  ?= 6
# Extra flags for the full run, such as --record to write runs/signoff.csv
SIGNOFF_FLAGS  ?=

.PHONY: model unit unit-bad bench function early early-b0 ci bench-depth port-slack picture mutant-proof

# Murphi models of the replay rules and the L, C and S pipeline (not in CI)
model:
	$(MAKE) -C model/murphi run

unit:
	scripts/run_unit_benches.sh

# the listed-miss rule of the unit runner on planted faults: every run must fail
unit-bad:
	scripts/run_unit_benches.sh --planted

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

early: $(GLOBAL_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_DB) -j $(SIGNOFF_CORES)

# B0's constraints on the placed A0 design, whose pins they do not depend on
early-b0: $(GLOBAL_DB)
	signoff run $(B0_CONFIG) --early $(GLOBAL_DB) -j $(SIGNOFF_CORES)

# The mutant that the mutants check leaves alive (rtl/request_decoder_pkg.sv:176,
# the command beat's last bit held at 1 in the stage T path of port 1) is
# proved equivalent at the ports wherever media1_valid is high. The proof
# cuts every flip-flop of the splitter, the payload buffer and the media
# queue. The mutant is not equivalent in every cycle, because a core reset
# loads media1_data from the beat while media1_valid is low, and the check
# must find that case. The same bit held at 0 and a drain command without
# its slot must be refuted, or the check fails. One thread, about 45 seconds.
mutant-proof:
	scripts/mutant_equivalence.sh --work-dir build/mutant_proof

# The workload at another media queue depth, built aside from a copy of the
# top, since the bench may not override the design's parameters.
DEPTH ?= 4
bench-depth:
	scripts/bench_at_depth.sh $(DEPTH)

# ============================================================================
# Release run
# ============================================================================

# Every result from a clean checkout to GDS, the full sign-off run, then the
# project's own checks. The pin order table is written ahead of the run,
# which compares it with the committed one. An own check that fails stops
# the target unless its key stands in signoff/pending. check_targets reads
# the SS parasitics that the full run extracted from the final database; if
# that file is missing, the check fails.
OWN_CHECKS  := targets scan-shift four-state b0-budgets b0-floorplan b0-floorplan-bad b0-scan-shift b0-four-state
SIGNOFF_SPEF := build/signoff/$(DESIGN)/parasitics/SS.spef

.PHONY: signoff own-checks

# A0's sign-off run goes beside the B0 ECO, on SIGNOFF_BESIDE_CORES cores,
# since the B0 ECO takes the threads of the flow; its output is printed
# when it ends.
SIGNOFF_BESIDE_CORES ?= 3

signoff: $(FINAL_GDS)
	$(MAKE) handoff-pins HANDOFF_REVISION=a0
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_BESIDE_CORES) $(SIGNOFF_FLAGS) > $(FLOW)/signoff_a0.log 2>&1 & a0_job=$$!; \
	$(MAKE) $(B0_GDS); b0_build_status=$$?; \
	wait $$a0_job; signoff_status=$$?; cat $(FLOW)/signoff_a0.log; \
	if [ $$b0_build_status -eq 0 ]; then \
	  $(MAKE) handoff-pins HANDOFF_REVISION=b0 && signoff run $(B0_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); b0_status=$$?; \
	else \
	  echo "signoff: the B0 ECO failed (exit $$b0_build_status), so B0 has no sign-off run"; b0_status=1; \
	fi; \
	$(MAKE) own-checks; own_status=$$?; \
	echo "signoff: sign-off run exit $$signoff_status, B0 sign-off run exit $$b0_status, own checks exit $$own_status"; \
	test $$signoff_status -eq 0 -a $$b0_status -eq 0 -a $$own_status -eq 0

# A B0 check needs the B0 database that make signoff has just built. If the
# B0 ECO failed, the check fails at once: in Run 24, b0-budgets began the
# B0 routing again.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  case $$check in b0-*) if [ ! -f $(B0_DB) ]; then \
	    echo "FAIL $$check (no B0 database $(B0_DB), so the check cannot run)"; status=1; continue; fi;; esac; \
	  if $(MAKE) $$check TARGETS_SPEF=$(SIGNOFF_SPEF) > $(FLOW)/own_$$check.log 2>&1; then \
	    echo "PASS $$check"; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then \
	    echo "OPEN $$check (listed in signoff/pending)"; \
	  else \
	    echo "FAIL $$check (see $(FLOW)/own_$$check.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Test command of the README
ci:
	mkdir -p build; \
	$(MAKE) -k function mutant-proof > build/ci_function.log 2>&1 & function_job=$$!; \
	$(MAKE) unit && $(MAKE) unit-bad && $(MAKE) ci-flow && $(MAKE) early && $(MAKE) early-b0; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat build/ci_function.log; \
	echo "ci: function checks and mutant proof exit $$function_status, unit benches and flow exit $$flow_status"; \
	test $$function_status -eq 0 -a $$flow_status -eq 0

# Port-path setup slack of the placed design against the B0 margin
port-slack: $(DETAIL_DB)
	INPUT_DB=$(DETAIL_DB) SDC_FILE=constraints/func.sdc $(OPENROAD) scripts/port_slack.tcl 2>&1 \
	  | grep -v STA-1212 | tee $(FLOW)/detail_place/port_slack.rpt

# Layout picture after global routing, flops coloured by unit
PICTURE    ?= runs/layout_placed.png
PICTURE_DB ?= $(GROUTE_DB)
picture: $(PICTURE_DB)
	INPUT_DB=$(PICTURE_DB) OUTPUT_BOXES=$(FLOW)/boxes.csv $(OPENROAD) scripts/layout_boxes.tcl > /dev/null
	INPUT_BOXES=$(FLOW)/boxes.csv OUTPUT_PNG=$(PICTURE) $${PYTHON_EXE:-python3} scripts/layout_picture.py

# ============================================================================
# Gate-level scan shift and four-state reset
# ============================================================================

GATE_SIM_DB  ?= $(FINAL_DB)
GATE_SIM_DIR := $(FLOW)/gate_sim

.PHONY: scan-shift scan-shift-bad four-state four-state-bad b0-scan-shift b0-four-state

scan-shift: $(GATE_SIM_DB)
	python3 scripts/scan_shift_sim.py --database $(GATE_SIM_DB) --work-dir $(GATE_SIM_DIR)/scan_shift

four-state: $(GATE_SIM_DB)
	python3 scripts/four_state_reset.py --database $(GATE_SIM_DB) --work-dir $(GATE_SIM_DIR)/four_state

# The same two runs on the B0 database: the B0 ECO adds buffers and hold
# cells and resizes cells, some of them on scan paths, and sign-off's equiv
# check compares the netlists with scan_en and scan_mode at 0 only.
GATE_SIM_B0_DIR := $(FLOW)/gate_sim_b0

b0-scan-shift: $(B0_DB)
	python3 scripts/scan_shift_sim.py --database $(B0_DB) --work-dir $(GATE_SIM_B0_DIR)/scan_shift

b0-four-state: $(B0_DB)
	python3 scripts/four_state_reset.py --database $(B0_DB) --work-dir $(GATE_SIM_B0_DIR)/four_state

# The shift must fail on a copy with chain 3 cut in the middle and a scan
# enable of chain 5 tied low, and pass the other six chains.
SHIFT_BAD_DIR := $(GATE_SIM_DIR)/scan_shift_bad

scan-shift-bad: $(GATE_SIM_DB)
	@mkdir -p $(SHIFT_BAD_DIR)
	INPUT_DB=$(GATE_SIM_DB) OUTPUT_DB=$(SHIFT_BAD_DIR)/bad.odb $(OPENROAD) tests/cases/bad_scan_chain.tcl > $(SHIFT_BAD_DIR)/plant.log
	@python3 scripts/scan_shift_sim.py --database $(SHIFT_BAD_DIR)/bad.odb --work-dir $(SHIFT_BAD_DIR) \
	  > $(SHIFT_BAD_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(SHIFT_BAD_DIR)/check.log; \
	if [ $$status -ne 1 ]; then echo "scan_shift_sim gave exit $$status, not a failed verdict"; exit 1; fi; \
	for chain in 3 5; do \
	  grep -q "^FAIL chain $$chain:" $(SHIFT_BAD_DIR)/check.log || { echo "scan_shift_sim missed the fault on chain $$chain"; exit 1; }; \
	done; \
	for chain in 0 1 2 4 6 7; do \
	  grep -q "^PASS chain $$chain:" $(SHIFT_BAD_DIR)/check.log || { echo "scan_shift_sim failed the intact chain $$chain"; exit 1; }; \
	done; \
	echo "scan_shift_sim rejected both planted faults"

# The four-state run must fail on a copy whose completion_valid flop holds
# its power-up value, and pass every other control output.
STATE_BAD_DIR := $(GATE_SIM_DIR)/four_state_bad

four-state-bad: $(GATE_SIM_DB)
	@mkdir -p $(STATE_BAD_DIR)
	INPUT_DB=$(GATE_SIM_DB) OUTPUT_DB=$(STATE_BAD_DIR)/bad.odb $(OPENROAD) tests/cases/bad_reset.tcl > $(STATE_BAD_DIR)/plant.log
	@python3 scripts/four_state_reset.py --database $(STATE_BAD_DIR)/bad.odb --work-dir $(STATE_BAD_DIR) \
	  > $(STATE_BAD_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^FAIL' $(STATE_BAD_DIR)/check.log; \
	if [ $$status -ne 1 ]; then echo "four_state_reset gave exit $$status, not a failed verdict"; exit 1; fi; \
	grep -q '^FAIL completion_valid:' $(STATE_BAD_DIR)/check.log || { echo "four_state_reset missed the unreset completion_valid"; exit 1; }; \
	test $$(grep -c '^FAIL' $(STATE_BAD_DIR)/check.log) -eq 1 || { echo "four_state_reset failed another control output"; exit 1; }; \
	echo "four_state_reset rejected the planted fault"

# ============================================================================
# B0 budgets and floorplan
# ============================================================================

# The B0 port budgets as the timer holds them after each mode's constraints
# are read, on the B0 database or, in CI, on the placed A0 design
B0_BUDGET_DB  ?= $(B0_DB)
B0_BUDGET_DIR := $(FLOW)/b0_budgets
CHECK_B0_BUDGETS = INPUT_DB=$(1) SDC_FILE=$(2) WORK_DIR=$(B0_BUDGET_DIR) $(OPENROAD) scripts/check_b0_budgets.tcl

.PHONY: b0-budgets b0-budgets-bad b0-floorplan b0-floorplan-bad

b0-budgets: $(B0_BUDGET_DB)
	@mkdir -p $(B0_BUDGET_DIR)
	for mode in func shift; do \
	  $(call CHECK_B0_BUDGETS,$(B0_BUDGET_DB),constraints/b0/$$mode.sdc) 2>&1 | grep -v STA-1212 \
	    | tee $(B0_BUDGET_DIR)/$$mode.log | grep -E '^(PASS|FAIL|check_b0_budgets)' || exit 1; \
	done

# The check must reject B0 constraints that keep one ingress input at 38% and
# media port 2's data at 40%, and pass every other group.
b0-budgets-bad: $(GLOBAL_DB)
	@mkdir -p $(B0_BUDGET_DIR)
	@$(call CHECK_B0_BUDGETS,$(GLOBAL_DB),tests/cases/b0_budgets_bad.sdc) > $(B0_BUDGET_DIR)/bad.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(B0_BUDGET_DIR)/bad.log; \
	if [ $$status -eq 0 ]; then echo "check_b0_budgets passed the bad constraints"; exit 1; fi; \
	for group in ingress media; do \
	  grep -q "^FAIL $$group:" $(B0_BUDGET_DIR)/bad.log || { echo "check_b0_budgets missed the fault in $$group"; exit 1; }; \
	done; \
	test $$(grep -c '^PASS' $(B0_BUDGET_DIR)/bad.log) -eq 5 || { echo "check_b0_budgets failed a group without a fault"; exit 1; }; \
	echo "check_b0_budgets rejected both planted faults"

# The floorplan and scan check in its B0 mode: the miss and fill bus on the
# south edge east of the band, and every macro where A0 has it
B0_FLOORPLAN_DIR := $(FLOW)/b0_floorplan
CHECK_B0_FLOORPLAN = CHECK_DB=$(1) REVISION=B0 START_DB=$(FINAL_DB) CORE_UTILIZATION=$(CORE_UTILIZATION) \
                       $(OPENROAD) scripts/check_floorplan.tcl

b0-floorplan: $(B0_DB) $(FINAL_DB)
	$(call CHECK_B0_FLOORPLAN,$(B0_DB))

# The check must reject a copy of the B0 database with two bus pins swapped
# and a payload macro one site off its A0 place.
B0_BAD_CHECKS := south_bus_pins macros_unmoved

b0-floorplan-bad: $(B0_DB) $(FINAL_DB)
	@mkdir -p $(B0_FLOORPLAN_DIR)
	INPUT_DB=$(B0_DB) OUTPUT_DB=$(B0_FLOORPLAN_DIR)/bad.odb $(OPENROAD) tests/cases/bad_floorplan_b0.tcl > $(B0_FLOORPLAN_DIR)/plant.log
	@$(call CHECK_B0_FLOORPLAN,$(B0_FLOORPLAN_DIR)/bad.odb) > $(B0_FLOORPLAN_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^(FAIL|NOTE)' $(B0_FLOORPLAN_DIR)/check.log; \
	if [ $$status -eq 0 ]; then echo "check_floorplan passed the bad B0 database"; exit 1; fi; \
	for check in $(B0_BAD_CHECKS); do \
	  grep -q "^FAIL $$check:" $(B0_FLOORPLAN_DIR)/check.log || { echo "check_floorplan missed the fault for $$check"; exit 1; }; \
	done; \
	echo "check_floorplan rejected both planted B0 faults"

# ============================================================================
# Specification targets outside sign-off
# ============================================================================

# The final database by default, and TARGETS_DB=$(CLOCK_DB) for the first
# tree. Without TARGETS_SPEF the parasitics are estimated.
TARGETS_DB    ?= $(FINAL_DB)
TARGETS_SPEF  ?=
TARGETS_DIR   := $(FLOW)/targets
START_LOG     ?= $(FLOW)/floorplan/floorplan.log
CHECK_TARGETS  = INPUT_DB=$(1) SPEF=$(TARGETS_SPEF) SDC_FILE=constraints/func.sdc FIGURES_FILE=$(2) \
                   START_LOG=$(3) $(OPENROAD) scripts/check_targets.tcl

.PHONY: targets targets-bad

# Utilization, SLVT share, insertion delay and skew of each clock, and the
# port paths against the B0 margin, at SS
targets: $(TARGETS_DB)
	@mkdir -p $(TARGETS_DIR)
	$(call CHECK_TARGETS,$(TARGETS_DB),$(TARGETS_DIR)/targets.txt,$(START_LOG)) 2>&1 | grep -v STA-1212 | tee $(TARGETS_DIR)/targets.rpt

# The check must reject a copy of the database with its cells swapped to SLVT
# and an AXI4-Lite port register clocked behind four delay cells, and a
# floorplan log that starts at 52.3%, on figures that pass without them.
BAD_TARGETS := slvt_share_pct axil_clk_insertion_max_ps axil_clk_skew_ps start_utilization_pct

targets-bad: $(TARGETS_DB)
	@mkdir -p $(TARGETS_DIR)
	INPUT_DB=$(TARGETS_DB) OUTPUT_DB=$(TARGETS_DIR)/bad.odb $(OPENROAD) tests/cases/bad_targets.tcl > $(TARGETS_DIR)/plant.log
	@$(call CHECK_TARGETS,$(TARGETS_DB),$(TARGETS_DIR)/good.txt,$(START_LOG)) > $(TARGETS_DIR)/good.log 2>&1 || true
	@$(call CHECK_TARGETS,$(TARGETS_DIR)/bad.odb,$(TARGETS_DIR)/bad.txt,tests/cases/bad_floorplan_log.txt) > $(TARGETS_DIR)/bad.log 2>&1; status=$$?; \
	grep ' FAIL$$' $(TARGETS_DIR)/bad.log; \
	if [ $$status -eq 0 ]; then echo "check_targets passed the planted faults"; exit 1; fi; \
	for figure in $(BAD_TARGETS); do \
	  grep -qx "$${figure}_verdict=PASS" $(TARGETS_DIR)/good.txt || { echo "$$figure fails without the faults"; exit 1; }; \
	  grep -qx "$${figure}_verdict=FAIL" $(TARGETS_DIR)/bad.txt || { echo "check_targets missed the fault in $$figure"; exit 1; }; \
	done; \
	echo "check_targets rejected every planted fault"

# ============================================================================
# Hand-off views
# ============================================================================

# The views of one revision for chip integration, made from its signed-off
# database and GDS and from the parasitics that its sign-off run extracted
# at SS, TT and FF. The target rebuilds no stage: a missing database, GDS or
# SPEF stops it. HANDOFF_REVISION=b0 takes the B0 ECO's database, its
# constraints and its sign-off run. HANDOFF_PARASITICS=estimate serves only
# a database before routing: the timing views then rest on estimates, and
# no SPEF is handed over.
HANDOFF_REVISION   ?= a0
HANDOFF_PARASITICS ?= signoff
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift

ifeq ($(HANDOFF_REVISION),a0)
HANDOFF_DB       ?= $(FINAL_DB)
HANDOFF_GDS      ?= $(FINAL_GDS)
HANDOFF_SDC_DIR  ?= constraints
HANDOFF_SIGNOFF  ?= build/signoff/$(DESIGN)
else ifeq ($(HANDOFF_REVISION),b0)
HANDOFF_DB       ?= $(FLOW)/b0/$(DESIGN).odb
HANDOFF_GDS      ?= $(FLOW)/b0/$(DESIGN).gds
HANDOFF_SDC_DIR  ?= constraints/b0
HANDOFF_SIGNOFF  ?= build/signoff/$(DESIGN)_b0
else
$(error HANDOFF_REVISION is '$(HANDOFF_REVISION)'; it may be a0 or b0)
endif

HANDOFF_DIR      ?= build/handoff/$(HANDOFF_REVISION)
HANDOFF_SPEF_DIR ?= $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_PINS     := $(HANDOFF_DIR)/$(DESIGN)_pins.csv

ifeq ($(HANDOFF_PARASITICS),signoff)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_RC     = SPEF=$(HANDOFF_SPEF_DIR)/$(1).spef
else ifeq ($(HANDOFF_PARASITICS),estimate)
HANDOFF_SPEFS :=
HANDOFF_RC     = ESTIMATE_PARASITICS=1
else
$(error HANDOFF_PARASITICS is '$(HANDOFF_PARASITICS)'; it may be signoff or estimate)
endif

HANDOFF_FILES := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) $(HANDOFF_SPEFS) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) $(HANDOFF_PINS)
HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_GDS) $(addprefix $(HANDOFF_SDC_DIR)/,$(addsuffix .sdc,$(HANDOFF_MODES))) \
                 $(if $(HANDOFF_SPEFS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef))
HANDOFF_ENV    = INPUT_DB=$(HANDOFF_DB) REVISION=$(shell echo $(HANDOFF_REVISION) | tr a-z A-Z)

.PHONY: handoff handoff-views handoff-pins handoff-bad pin-order-table

# The folder is emptied first, so that every view comes from the same inputs.
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: no $$file (run make signoff first)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_WORK)
	$(MAKE) handoff-views
	@cd $(HANDOFF_DIR) && { \
	  echo "$(DESIGN) $(HANDOFF_REVISION), parasitics: $(HANDOFF_PARASITICS)"; \
	  sha256sum $(abspath $(HANDOFF_INPUTS)); echo; sha256sum $(notdir $(HANDOFF_FILES)); \
	} > manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

handoff-views: $(HANDOFF_FILES)

$(HANDOFF_DIR)/$(DESIGN).gds:
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(DESIGN)_%.spef:
	cp $(HANDOFF_SPEF_DIR)/$*.spef $@

# Sign-off's rebuilt check compares this table with the committed one, so
# make signoff writes it ahead of the run with make handoff-pins.
handoff-pins: $(HANDOFF_PINS)

$(HANDOFF_PINS): FORCE
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) OUTPUT_CSV=$@ $(OPENROAD) scripts/pin_order.tcl > $(HANDOFF_WORK)/pin_order.log

# Abstract and netlist, then the abstract against the pin order table
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_PINS)
	$(HANDOFF_ENV) OUTPUT_DIR=$(@D) WORK_DIR=$(HANDOFF_WORK) \
	  $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log
	python3 scripts/check_abstract_lef.py --lef $@ --pins $(HANDOFF_PINS) --design $(DESIGN) \
	  | tee $(HANDOFF_WORK)/check_lef.log || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_DIR)/$(DESIGN).lef ;

# Each mode's constraints at SS, written out and then read alone in a new
# session, which must time every port the same. The functional mode also
# gives the constraints of the timing models.
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/timing_model.sdc

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_SDC_DIR)/%.sdc
	$(HANDOFF_ENV) $(call HANDOFF_RC,SS) CORNER=SS MODE=$* SDC_ROLE=write SDC_FILE=$< OUTPUT_SDC=$@ \
	  FIGURES_FILE=$(HANDOFF_WORK)/$*_figures.txt $(if $(filter func,$*),MODEL_SDC=$(HANDOFF_MODEL_SDC)) \
	  $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | grep -v STA-1212 > $(HANDOFF_WORK)/sdc_$*_write.log \
	  || { tail -5 $(HANDOFF_WORK)/sdc_$*_write.log; rm -f $@; exit 1; }
	$(HANDOFF_ENV) $(call HANDOFF_RC,SS) CORNER=SS MODE=$* SDC_ROLE=check OUTPUT_SDC=$@ \
	  FIGURES_FILE=$(HANDOFF_WORK)/$*_figures.txt \
	  $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | grep -v STA-1212 > $(HANDOFF_WORK)/sdc_$*_check.log \
	  || { tail -5 $(HANDOFF_WORK)/sdc_$*_check.log; rm -f $@; exit 1; }
	@tail -1 $(HANDOFF_WORK)/sdc_$*_check.log

# One session a corner, with that corner's views and parasitics alone
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	$(HANDOFF_ENV) $(call HANDOFF_RC,$*) CORNER=$* MODEL_SDC=$(HANDOFF_MODEL_SDC) OUTPUT_LIB=$@ \
	  $(OPENROAD) flow/handoff_liberty.tcl 2>&1 | grep -v STA-1212 > $(HANDOFF_WORK)/liberty_$*.log \
	  || { tail -5 $(HANDOFF_WORK)/liberty_$*.log; rm -f $@; exit 1; }
	@tail -1 $(HANDOFF_WORK)/liberty_$*.log

# The committed pin order table of a revision, from the same script
pin-order-table:
	$(HANDOFF_ENV) OUTPUT_CSV=doc/pin_order_$(HANDOFF_REVISION).csv $(OPENROAD) scripts/pin_order.tcl

# The hand-off checks must fail on planted faults: an abstract with a pin
# left out, one moved, VDD off M9 and an obstruction left out; constraints
# that source a helper, and constraints with an input delay changed; a SPEF
# without one net; and a timing model whose constraints keep the generated
# clock, so that the AXI4-Lite ports get no arc. Run after make handoff.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/bad_handoff.py lef $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_BAD)/bad.lef
	@python3 scripts/check_abstract_lef.py --lef $(HANDOFF_BAD)/bad.lef --pins $(HANDOFF_PINS) --design $(DESIGN) \
	  > $(HANDOFF_BAD)/lef.log; status=$$?; grep FAIL $(HANDOFF_BAD)/lef.log; \
	if [ $$status -ne 1 ]; then echo "check_abstract_lef gave exit $$status, not a failed verdict"; exit 1; fi; \
	for check in pins pin_places supply obstructions; do \
	  grep -q "^FAIL $$check:" $(HANDOFF_BAD)/lef.log || { echo "check_abstract_lef missed the fault in $$check"; exit 1; }; \
	done
	python3 tests/cases/bad_handoff.py helper $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_BAD)/helper.sdc
	python3 tests/cases/bad_handoff.py delay $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_BAD)/delay.sdc
	@for fault in helper delay; do \
	  $(HANDOFF_ENV) $(call HANDOFF_RC,SS) CORNER=SS MODE=func SDC_ROLE=check OUTPUT_SDC=$(HANDOFF_BAD)/$$fault.sdc \
	    FIGURES_FILE=$(HANDOFF_WORK)/func_figures.txt \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_BAD)/$$fault.log 2>&1 && { echo "handoff_sdc passed the $$fault fault"; exit 1; }; \
	  grep -E '^(helper left|differs|Error)' $(HANDOFF_BAD)/$$fault.log | cut -c1-160; \
	done; \
	grep -q '^helper left' $(HANDOFF_BAD)/helper.log || { echo "handoff_sdc missed the helper"; exit 1; }; \
	grep -q '^differs: media0_ready setup' $(HANDOFF_BAD)/delay.log || { echo "handoff_sdc missed the delay"; exit 1; }
	@if [ -n "$(HANDOFF_SPEFS)" ]; then \
	  python3 tests/cases/bad_handoff.py spef $(HANDOFF_SPEF_DIR)/SS.spef $(HANDOFF_BAD)/bad.spef || exit 1; \
	  $(HANDOFF_ENV) SPEF=$(HANDOFF_BAD)/bad.spef CORNER=SS MODE=func SDC_ROLE=check OUTPUT_SDC=$(HANDOFF_DIR)/$(DESIGN)_func.sdc \
	    FIGURES_FILE=$(HANDOFF_WORK)/func_figures.txt \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_BAD)/spef.log 2>&1 && { echo "handoff_sdc took a SPEF without media0_ready"; exit 1; }; \
	  grep -q 'loaded drivers have no parasitics' $(HANDOFF_BAD)/spef.log || { tail -3 $(HANDOFF_BAD)/spef.log; exit 1; }; \
	  grep 'loaded drivers have no parasitics' $(HANDOFF_BAD)/spef.log | cut -c1-160; \
	else \
	  echo "handoff-bad: no SPEF fault, since the views rest on estimates"; \
	fi
	@$(HANDOFF_ENV) $(call HANDOFF_RC,SS) CORNER=SS MODEL_SDC=$(HANDOFF_DIR)/$(DESIGN)_func.sdc OUTPUT_LIB=$(HANDOFF_BAD)/bad.lib \
	  $(OPENROAD) flow/handoff_liberty.tcl > $(HANDOFF_BAD)/liberty.log 2>&1 && { echo "handoff_liberty passed a model without AXI4-Lite arcs"; exit 1; }; \
	grep -q 'have no arc in the model' $(HANDOFF_BAD)/liberty.log || { tail -3 $(HANDOFF_BAD)/liberty.log; exit 1; }; \
	grep 'have no arc' $(HANDOFF_BAD)/liberty.log | cut -c1-160
	@echo "the hand-off checks rejected every planted fault"
