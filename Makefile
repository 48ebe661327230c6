# ==============================================================================
# Makefile : builds the txnc block from RTL to layout
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 3

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has
# no scan twin, and the plain flops are swapped to SDFH after floorplan.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

WORK ?= build/flow

# Detailed routing of this block peaked at 42 GB with 6 threads (run 009),
# near the machine's 47 GB, so the routing rule takes at most 6 threads
ROUTE_THREADS ?= $(shell t=$(THREADS); echo $$(( t < 6 ? t : 6 )))

ORFS_AT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
          NUM_CORES=$(1) DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(call ORFS_AT,$(THREADS))

RESULTS = $(WORK)/results/asap7/txnc/base
LOGS    = $(WORK)/logs/asap7/txnc/base
REPORTS = $(WORK)/reports/asap7/txnc/base

RTL = $(shell jq -r '.files[]' design.json)
SDC = constraints/flow.sdc constraints/txnc.sdc

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# Each stage depends on a stamp of its repository inputs rather than on
# their dates, so a fresh checkout or copy rebuilds nothing that the build
# folder already holds. The stamp is rewritten only when a sum changes. Its
# recipe starts with '+' so that make -n runs it too and then sees the
# stamp as it is. Note that make -n after an edit rewrites the stamp as
# well, so the stage is redone even if the edit is then undone.
STAMPS = $(WORK)/stamps
STAMP_WRITE = mkdir -p $(@D) && sums=$$(mktemp $@.XXXXXX) && chmod 644 $$sums && \
              { sha256sum $(STAGE_INPUTS) > $$sums || { rm -f $$sums; exit 1; }; } && \
              if cmp -s $$sums $@; then rm $$sums; else mv $$sums $@; fi

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha256: FORCE
	+@$(STAMP_WRITE)

.PHONY: all synth floorplan place cts grt route final gds
all: place

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
grt:       $(RESULTS)/5_1_grt.odb
route:     $(RESULTS)/5_route.odb
final:     $(RESULTS)/6_final.odb
gds:       $(RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(STAMPS)/1_2_yosys.sha256: STAGE_INPUTS = $(RTL) $(wildcard design.json) flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl
$(RESULTS)/1_2_yosys.v: $(STAMPS)/1_2_yosys.sha256
	$(ORFS) do-yosys-canonicalize do-yosys

$(STAMPS)/1_synth.sha256: STAGE_INPUTS = $(SDC)
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/1_synth.sha256
	$(ORFS) do-1_synth

# ------------------------------------------------------------------------------
# Floorplan, one ORFS step per hook
# ------------------------------------------------------------------------------

$(STAMPS)/2_1_floorplan.sha256: STAGE_INPUTS = flow/floorplan.mk flow/scan_swap.tcl
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/2_1_floorplan.sha256
	$(ORFS) do-2_1_floorplan do-2_floorplan.sdc

$(STAMPS)/2_2_floorplan_macro.sha256: STAGE_INPUTS = flow/macros.tcl
$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/2_2_floorplan_macro.sha256
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(STAMPS)/2_floorplan.sha256: STAGE_INPUTS = flow/pdn.tcl
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/2_floorplan.sha256
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(STAMPS)/3_1_place_gp_skip_io.sha256: STAGE_INPUTS = flow/place.mk flow/scan_stitch.tcl
$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/3_1_place_gp_skip_io.sha256
	$(ORFS) do-3_1_place_gp_skip_io

$(STAMPS)/3_2_place_iop.sha256: STAGE_INPUTS = flow/pins.tcl
$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb $(STAMPS)/3_2_place_iop.sha256
	$(ORFS) do-3_2_place_iop

$(STAMPS)/3_place.sha256: STAGE_INPUTS = flow/supplies.tcl
$(RESULTS)/3_place.odb: $(RESULTS)/3_2_place_iop.odb $(STAMPS)/3_place.sha256
	$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------

# The stock metrics report after the tree takes minutes on this block and
# feeds nothing that the project reads. It is skipped for this stage alone,
# since the floorplan check reads the floorplan stage's metrics.
$(STAMPS)/4_cts.sha256: STAGE_INPUTS = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_common.tcl flow/cts_leaves.tcl \
                                      flow/cts_gates.tcl flow/cts_schedule.tcl constraints/hold_margin.sdc constraints/skew_plan.csv
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/4_cts.sha256
	$(ORFS) do-cts SKIP_REPORT_METRICS=1

$(STAMPS)/5_1_grt.sha256: STAGE_INPUTS = flow/route.mk flow/grt_pre.tcl
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/5_1_grt.sha256
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(call ORFS_AT,$(ROUTE_THREADS)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO (flow/eco.tcl) runs on the stock fill step's copy of the routed
# database, before the final report: check, the split of a clock tree net
# whose wire makes some of its loads late, with its route and a new check
# when a net was split, flavor swaps for slew and hold, then buffer repair
# and its route only for a hold miss left after them.
#
# TOUCHED_ROUTE routes the nets that a clock or repair phase touched, alone,
# with every other net held (flow/eco_route.tcl), and lays their wires into
# 6_1_fill.odb (flow/eco_splice.tcl), keeping the database before as the
# backup named. A route that ends with markers names the new cells beside
# them, which the phase moves before the next of ECO_ROUNDS rounds. It does
# nothing when the phase left no 6_0_eco_repair.odb. Arguments: phase,
# backup, make command, results folder, work folder.
ECO_ROUNDS = 3
TOUCHED_ENV = TXNC_ECO_IN=$(4)/6_0_eco_repair.odb TXNC_ECO_NETS=$(4)/6_0_eco_route_nets.txt \
              TXNC_ECO_CELLS=$(4)/6_0_eco_route_cells.txt TXNC_ECO_WORK=$(5)/eco_route \
              TXNC_THREADS=$(ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=10
TOUCHED_ROUTE = if [ -f $(4)/6_0_eco_repair.odb ]; then \
	  mkdir -p $(5)/eco_route && rm -f $(5)/eco_route/moves.txt && \
	  for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    rm -f $(5)/eco_route/eco_route_move.txt; \
	    $(3) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_$(1)_route_def $(TOUCHED_ENV) TXNC_ECO_ROUTE_PHASE=def && \
	    $(3) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_$(1)_route_$$round $(TOUCHED_ENV) TXNC_ECO_ROUTE_PHASE=route && break; \
	    [ -s $(5)/eco_route/eco_route_move.txt ] && [ $$round -lt $(ECO_ROUNDS) ] || exit 1; \
	    cat $(5)/eco_route/eco_route_move.txt >> $(5)/eco_route/moves.txt; \
	    $(3) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$(1)_$$round TXNC_ECO_PHASE=$(1) \
	      TXNC_ECO_MOVE=$(5)/eco_route/moves.txt || exit 1; \
	  done && \
	  $(3) run RUN_SCRIPT=flow/eco_splice.tcl RUN_LOG_NAME_STEM=6_0_eco_$(1)_splice $(TOUCHED_ENV) \
	    TXNC_ECO_OUT=$(4)/6_0_eco_spliced.odb && \
	  cp $(4)/6_1_fill.odb $(4)/$(2) && mv $(4)/6_0_eco_spliced.odb $(4)/6_1_fill.odb && \
	  rm $(4)/6_0_eco_repair.odb; \
	fi

$(STAMPS)/6_final.sha256: STAGE_INPUTS = flow/final_pre.tcl flow/eco.tcl flow/eco_access.tcl flow/eco_route.tcl \
                                        flow/eco_splice.tcl flow/grt_pre.tcl
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/6_final.sha256
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_check  TXNC_ECO_PHASE=check
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_clock  TXNC_ECO_PHASE=clock
	$(call TOUCHED_ROUTE,clock,6_1_fill_pre_clock.odb,$(ORFS),$(RESULTS),$(WORK))
	if [ -f $(RESULTS)/6_1_fill_pre_clock.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_clock_check TXNC_ECO_PHASE=check; \
	fi
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_swap   TXNC_ECO_PHASE=swap
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_repair TXNC_ECO_PHASE=repair
	$(call TOUCHED_ROUTE,repair,6_1_fill_pre_eco.odb,$(ORFS),$(RESULTS),$(WORK))
	$(ORFS) do-6_report elapsed

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Time, peak memory and database checksum of each stage
.PHONY: stages
stages:
	$(ORFS) elapsed

# ------------------------------------------------------------------------------
# Checks on the placed database
# ------------------------------------------------------------------------------

CHECK = openroad -no_splash -no_init -threads $(THREADS) -exit

# The checks read the global placement, legalized and with the supplies of
# the placement buffers connected, as detailed placement leaves them.
# Without both, the placement, halo and power grid checks fail on cells
# that lie between the rows.
PLACED = $(RESULTS)/3_3_place_gp_legal.odb

.PHONY: ci place-gp check check-placed check-placed-func check-placed-shift
.PHONY: check-floorplan check-floorplan-bad early
ci:
	bash scripts/ci.sh
place-gp: $(PLACED)
check: check-placed check-floorplan check-floorplan-bad check-eco-patches check-signoff-judge
check: check-feed-points check-feed-points-bad

# The M9 feed points of the sign-off configuration must be those that
# scripts/feed_points.tcl finds on the built grid, and a configuration with
# one point moved must fail
.PHONY: check-feed-points check-feed-points-bad
FEED_POINTS = $(WORK)/feed_points.txt
$(FEED_POINTS): $(PLACED)
	TXNC_ODB=$< $(CHECK) scripts/feed_points.tcl | grep '^sources\.' > $@.tmp
	mv $@.tmp $@
check-feed-points: $(FEED_POINTS)
	diff <(grep '^sources\.' signoff/txnc.toml) $<
check-feed-points-bad: $(FEED_POINTS)
	! diff <(grep '^sources\.' tests/cases/feed_points_spoiled.toml) $<

# The sign-off step's verdict: a passing log passes, an open one must fail
.PHONY: check-signoff-judge
check-signoff-judge:
	bash scripts/signoff.sh --judge tests/cases/signoff_pass.log
	! bash scripts/signoff.sh --judge tests/cases/signoff_open.log

# The ECO's patch reader (flow/eco_access.tcl) on a DEF written here and on a
# spoiled copy that it must refuse; tclsh only, no database
.PHONY: check-eco-patches
check-eco-patches:
	tclsh scripts/test_eco_patches.tcl

# The metrics report of global placement takes about two minutes and
# nothing here reads it, so this rule skips it. The placement rule runs the
# step again with the report.
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp SKIP_REPORT_METRICS=1

$(STAMPS)/3_3_place_gp_legal.sha256: STAGE_INPUTS = flow/supplies.tcl
$(PLACED): $(RESULTS)/3_3_place_gp.odb $(STAMPS)/3_3_place_gp_legal.sha256
	printf '%s\n' 'read_db $<' detailed_placement 'source flow/supplies.tcl' 'write_db $@' \
	  > $(RESULTS)/3_3_place_gp_legal.tcl
	$(CHECK) $(RESULTS)/3_3_place_gp_legal.tcl | tee $(LOGS)/3_3_place_gp_legal.log

# Unconstrained endpoints, unmatched constraints, macros and supplies
check-placed: check-placed-func check-placed-shift
check-placed-func check-placed-shift: check-placed-%: $(PLACED)
	TXNC_ODB=$< TXNC_MODE=$* $(CHECK) scripts/check_placed.tcl

# Floorplan and scan targets
check-floorplan: $(PLACED)
	TXNC_ODB=$< TXNC_METRICS=$(LOGS)/2_1_floorplan.json $(CHECK) scripts/check_floorplan.tcl

# The same check on a spoiled copy must fail
check-floorplan-bad: $(PLACED)
	! TXNC_ODB=$< TXNC_METRICS=$(LOGS)/2_1_floorplan.json \
	  TXNC_SPOIL=tests/cases/floorplan_spoiled.tcl $(CHECK) scripts/check_floorplan.tcl

# Clock tree, skew schedule, hold buffers and thresholds of the routed design.
# CHECK_WORK names the build that the routed checks read: the base, or an
# ECO's build (make check-routed CHECK_WORK=build/eco/flow).
CHECK_WORK    ?= $(WORK)
CHECK_RESULTS  = $(CHECK_WORK)/results/asap7/txnc/base
CHECK_LOGS     = $(CHECK_WORK)/logs/asap7/txnc/base
CHECK_REPORTS  = $(CHECK_WORK)/reports/asap7/txnc/base

.PHONY: check-routed check-routed-bad
check-routed: $(CHECK_RESULTS)/6_final.odb
	TXNC_ODB=$< TXNC_SPEF=$(CHECK_RESULTS)/6_final.spef TXNC_METRICS=$(CHECK_LOGS)/2_1_floorplan.json \
	  TXNC_OFFSETS=$(CHECK_REPORTS)/skew_schedule_routed.csv $(CHECK) scripts/check_routed.tcl

# The same check on a spoiled copy must fail
check-routed-bad: $(CHECK_RESULTS)/6_final.odb
	! TXNC_ODB=$< TXNC_SPEF=$(CHECK_RESULTS)/6_final.spef TXNC_METRICS=$(CHECK_LOGS)/2_1_floorplan.json \
	  TXNC_OFFSETS=$(CHECK_REPORTS)/skew_schedule_spoiled.csv \
	  TXNC_SPOIL=tests/cases/routed_spoiled.tcl $(CHECK) scripts/check_routed.tcl

# The ECO's swap phase must stop on a timer report that it cannot read. It
# runs on a scratch copy of the ECO's inputs and leaves the block alone.
ECO_BAD = $(CHECK_WORK)/eco_bad
.PHONY: eco-swap-bad
eco-swap-bad: $(CHECK_RESULTS)/6_final.odb
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/results/asap7/txnc/base
	cp $(CHECK_RESULTS)/6_1_fill.odb $(CHECK_RESULTS)/6_1_fill.sdc $(CHECK_RESULTS)/6_0_eco.spef $(ECO_BAD)/results/asap7/txnc/base/
	! $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(ECO_BAD) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	  run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_swap TXNC_ECO_PHASE=swap \
	  TXNC_SPOIL=tests/cases/eco_slew_report_spoiled.tcl

# Routed offset and served paths of each scheduled clock pin
.PHONY: skew-schedule skew-schedule-bad
skew-schedule: $(CHECK_RESULTS)/6_final.odb
	TXNC_ODB=$< TXNC_SPEF=$(CHECK_RESULTS)/6_final.spef \
	  TXNC_SCHEDULE_OUT=$(CHECK_REPORTS)/skew_schedule.csv $(CHECK) scripts/skew_schedule.tcl

# A spoiled schedule must stop it, and so must a plan that differs from the
# published table
skew-schedule-bad: $(CHECK_RESULTS)/6_final.odb
	! TXNC_ODB=$< TXNC_SPEF=$(CHECK_RESULTS)/6_final.spef TXNC_SKEW_SCHEDULE=tests/cases/skew_schedule_spoiled.csv \
	  TXNC_SCHEDULE_OUT=$(CHECK_REPORTS)/skew_schedule_spoiled_paths.csv $(CHECK) scripts/skew_schedule.tcl
	! TXNC_ODB=$< TXNC_SPEF=$(CHECK_RESULTS)/6_final.spef TXNC_SKEW_PLAN=tests/cases/skew_plan_spoiled.csv \
	  TXNC_SCHEDULE_OUT=$(CHECK_REPORTS)/skew_schedule_plan_spoiled.csv $(CHECK) scripts/skew_schedule.tcl

early: $(PLACED)
	signoff run signoff/txnc.toml --early $< -j $(THREADS)

# Slew limits at global route with the global route's parasitics, clock
# nets included, which the flow's repair leaves alone
.PHONY: grt-slew
grt-slew: $(RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=scripts/grt_slew.tcl RUN_LOG_NAME_STEM=grt_slew TXNC_ODB=$<

# Placed setup slack of the model's and the filter's lane-sum loops at the
# slow corner, against the worst clk_core path
.PHONY: loop-slack
loop-slack: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=scripts/loop_slack.tcl RUN_LOG_NAME_STEM=loop_slack \
	  TXNC_ODB=$< TXNC_OUT=$(REPORTS)/loop_slack.txt
	cat $(REPORTS)/loop_slack.txt

# ------------------------------------------------------------------------------
# Hand-off views and sign-off
# ------------------------------------------------------------------------------

# HANDOFF_WORK and HANDOFF_SPEF name the routed build and its sign-off
# parasitics: the base by default, an ECO's build with 'make handoff-eco'
HANDOFF_WORK ?= $(WORK)
HANDOFF      ?= build/handoff
HANDOFF_SPEF ?= build/signoff/txnc/parasitics
HANDOFF_RESULTS = $(HANDOFF_WORK)/results/asap7/txnc/base

# Standalone constraints of one mode and corner: mode file, corner, SPEF,
# output, then any further setting
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(HANDOFF_WORK) \
               NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
HANDOFF_SDC = $(HANDOFF_ORFS) run RUN_SCRIPT=scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(basename $(notdir $(4))) \
              TXNC_SDC=$(1) TXNC_CORNER=$(2) TXNC_ODB=$(HANDOFF_RESULTS)/6_final.odb TXNC_SPEF=$(3) TXNC_OUT=$(4) $(5)

# Each timing model is written in a session of its own, because with both
# corners loaded the fast model takes the slow clock-to-output. The models
# read the implementation constraints with scan_en free and without
# set_driving_cell, which write_timing_model would count into every arc of
# a port. Each session also writes the early view of its corner, the model
# with each clock-to-output table moved to the early arrival
# (scripts/handoff_early_lib.py). The parasitics are those that the
# sign-off run extracted.
.PHONY: handoff signoff
handoff: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)/model
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/txnc.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/txnc.v
	cp $(HANDOFF_SPEF)/SS.spef $(HANDOFF)/txnc_slow.spef
	cp $(HANDOFF_SPEF)/FF.spef $(HANDOFF)/txnc_fast.spef
	cp runs/skew_schedule.csv $(HANDOFF)/
	$(call HANDOFF_SDC,constraints/func.sdc,slow,$(HANDOFF)/txnc_slow.spef,$(HANDOFF)/txnc_func_slow.sdc)
	$(call HANDOFF_SDC,constraints/func.sdc,fast,$(HANDOFF)/txnc_fast.spef,$(HANDOFF)/txnc_func_fast.sdc)
	$(call HANDOFF_SDC,constraints/shift.sdc,slow,$(HANDOFF)/txnc_slow.spef,$(HANDOFF)/txnc_shift_slow.sdc)
	$(call HANDOFF_SDC,constraints/shift.sdc,fast,$(HANDOFF)/txnc_fast.spef,$(HANDOFF)/txnc_shift_fast.sdc)
	$(call HANDOFF_SDC,constraints/flow.sdc,slow,$(HANDOFF)/txnc_slow.spef,$(HANDOFF)/model/txnc_model_slow.sdc,TXNC_DRIVE=0)
	$(call HANDOFF_SDC,constraints/flow.sdc,fast,$(HANDOFF)/txnc_fast.spef,$(HANDOFF)/model/txnc_model_fast.sdc,TXNC_DRIVE=0)
	$(HANDOFF_ORFS) run RUN_SCRIPT=scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views_slow TXNC_CORNER=slow \
	  TXNC_ODB=$(HANDOFF_RESULTS)/6_final.odb TXNC_SPEF=$(HANDOFF)/txnc_slow.spef TXNC_SDC=$(HANDOFF)/model/txnc_model_slow.sdc \
	  TXNC_LIB=$(HANDOFF)/txnc_slow.lib TXNC_EARLY_LIB=$(HANDOFF)/txnc_slow_early.lib TXNC_LEF=$(HANDOFF)/txnc.lef
	$(HANDOFF_ORFS) run RUN_SCRIPT=scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views_fast TXNC_CORNER=fast \
	  TXNC_ODB=$(HANDOFF_RESULTS)/6_final.odb TXNC_SPEF=$(HANDOFF)/txnc_fast.spef TXNC_SDC=$(HANDOFF)/model/txnc_model_fast.sdc \
	  TXNC_LIB=$(HANDOFF)/txnc_fast.lib TXNC_EARLY_LIB=$(HANDOFF)/txnc_fast_early.lib
	! python3 scripts/handoff_early_lib.py $(HANDOFF)/txnc_fast.lib tests/cases/handoff_arrivals_partial.txt \
	  $(HANDOFF_WORK)/handoff_early_partial.lib txnc_fast_early
	$(HANDOFF_ORFS) run RUN_SCRIPT=scripts/handoff_check.tcl RUN_LOG_NAME_STEM=handoff_check \
	  TXNC_HANDOFF=$(HANDOFF) TXNC_WORK=$(HANDOFF_WORK)/handoff_check
	! $(HANDOFF_ORFS) run RUN_SCRIPT=scripts/handoff_check.tcl RUN_LOG_NAME_STEM=handoff_check_spoiled \
	  TXNC_HANDOFF=$(HANDOFF) TXNC_WORK=$(HANDOFF_WORK)/handoff_check_spoiled TXNC_SPOIL=tests/cases/handoff_spoiled.tcl

# The base from synthesis to GDS, then the sign-off command beside the
# project's own checks of the routed block
signoff: $(RESULTS)/6_final.gds
	bash scripts/signoff.sh

.PHONY: clean
clean:
	rm -rf $(WORK)

# ------------------------------------------------------------------------------
# Functional ECO on a routed base
# ------------------------------------------------------------------------------

# Release 1.2.1 has no functional ECO. An ECO is named on the command line
# and brings its patch eco/NAME.patch, its plan eco/NAME.json and a sign-off
# configuration of the level txnc-NAME. The base's RTL and scripts stay as
# they are. The patch goes to a copy of the sources, which is synthesized
# alone, and the ECO adds the difference to the routed database of ECO_BASE.
ECO_NAME ?=
ECO_BASE ?= $(WORK)
ECO_BASE_RESULTS = $(ECO_BASE)/results/asap7/txnc/base
ECO_BASE_LOGS    = $(ECO_BASE)/logs/asap7/txnc/base

ECO_SRC     ?= build/eco/src
ECO_WORK    ?= build/eco/flow
ECO_RESULTS  = $(ECO_WORK)/results/asap7/txnc/base
ECO_LOGS     = $(ECO_WORK)/logs/asap7/txnc/base
ECO_REPORTS  = $(ECO_WORK)/reports/asap7/txnc/base
ECO_STAMPS   = $(ECO_WORK)/stamps
ECO_SOURCES  = $(RTL) $(wildcard tb/*.sv) design.json model/datapath.py
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
               WORK_HOME=$(ECO_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

ECO_TARGETS = eco-src eco-synth eco-generate eco-generate-bad eco-place eco-route eco eco-gds handoff-eco eco-paths
.PHONY: $(ECO_TARGETS)

ifeq ($(strip $(ECO_NAME)),)

$(ECO_TARGETS):
	$(error No ECO is configured. Name one, as in make $@ ECO_NAME=name, with eco/name.patch and eco/name.json in place)

else

eco-src:      $(ECO_SRC)/design.json
eco-synth:    $(ECO_RESULTS)/1_2_yosys.v
eco-generate: $(ECO_RESULTS)/6_0_eco_netlist.tcl
eco-place:    $(ECO_RESULTS)/6_0_eco_placed.odb
eco-route:    $(ECO_RESULTS)/6_1_fill.odb
eco:          $(ECO_RESULTS)/6_final.odb
eco-gds:      $(ECO_RESULTS)/6_final.gds

$(ECO_STAMPS)/%.sha256: FORCE
	+@$(STAMP_WRITE)

# Patched copy of the sources
$(ECO_STAMPS)/src.sha256: STAGE_INPUTS = eco/$(ECO_NAME).patch $(ECO_SOURCES)
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/$(ECO_NAME).patch
	jq '.files |= map("$(ECO_SRC)/" + .) | .bench.files |= map("$(ECO_SRC)/" + .) | .model = "$(ECO_SRC)/" + .model' \
	  $(ECO_SRC)/design.json > $(ECO_SRC)/design.json.paths
	mv $(ECO_SRC)/design.json.paths $(ECO_SRC)/design.json

$(ECO_STAMPS)/1_2_yosys.sha256: STAGE_INPUTS = flow/config.mk flow/synth.mk flow/synth_canonicalize.tcl
$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SRC)/design.json $(ECO_STAMPS)/1_2_yosys.sha256
	$(ECO_ORFS) VERILOG_FILES="$$(jq -r '.files[]' $(ECO_SRC)/design.json | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys

# The generator stops on a difference that it cannot map, so a plan that
# leaves out a changed register must stop it
$(ECO_STAMPS)/6_0_eco_netlist.sha256: STAGE_INPUTS = eco/$(ECO_NAME).json scripts/eco_generate.py
$(ECO_RESULTS)/6_0_eco_netlist.tcl: $(ECO_BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_STAMPS)/6_0_eco_netlist.sha256
	mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_generate.py $(ECO_BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v eco/$(ECO_NAME).json \
	  $@ $(ECO_REPORTS)/6_0_eco_generate.rpt

eco-generate-bad: $(ECO_RESULTS)/1_2_yosys.v
	! python3 scripts/eco_generate.py $(ECO_BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v tests/cases/eco_plan_spoiled.json \
	  $(ECO_WORK)/eco_spoiled.tcl $(ECO_WORK)/eco_spoiled.rpt

# Netlist change, placement and repair on a copy of the base's final database
ECO_APPLY = $(ECO_ORFS) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply \
            TXNC_ECO_SCRIPT=$(ECO_RESULTS)/6_0_eco_netlist.tcl TXNC_SKEW_PLAN=constraints/skew_plan.csv \
            TXNC_ECO_MOVE=$(ECO_RESULTS)/6_0_eco_move.txt

$(ECO_STAMPS)/6_0_eco_placed.sha256: STAGE_INPUTS = flow/eco_apply.tcl flow/eco_access.tcl constraints/skew_plan.csv
$(ECO_RESULTS)/6_0_eco_placed.odb: $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_netlist.tcl $(ECO_STAMPS)/6_0_eco_placed.sha256
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	cp $(ECO_BASE_LOGS)/2_1_floorplan.json $(ECO_LOGS)/2_1_floorplan.json
	rm -f $(ECO_RESULTS)/6_0_eco_move.txt
	$(ECO_APPLY)

# Route of the touched nets alone. A route that ends with markers names the
# new cells beside them, which the apply step moves before the next round.
# Then the flavor swaps and hold repair of the base's own ECO script.
ECO_ROUTE_ENV = TXNC_ECO_IN=$(ECO_RESULTS)/6_0_eco_placed.odb TXNC_ECO_NETS=$(ECO_RESULTS)/6_0_eco_nets.txt \
                TXNC_ECO_CELLS=$(ECO_RESULTS)/6_0_eco_cells.txt TXNC_ECO_WORK=$(ECO_WORK)/route \
                TXNC_THREADS=$(ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=10
$(ECO_STAMPS)/6_1_fill.sha256: STAGE_INPUTS = flow/eco_route.tcl flow/eco_splice.tcl flow/eco.tcl
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_eco_placed.odb $(ECO_STAMPS)/6_1_fill.sha256
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  rm -f $(ECO_WORK)/route/eco_route_move.txt; \
	  $(ECO_ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_def $(ECO_ROUTE_ENV) TXNC_ECO_ROUTE_PHASE=def && \
	  $(ECO_ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_nets_$$round $(ECO_ROUTE_ENV) TXNC_ECO_ROUTE_PHASE=route && break; \
	  [ -s $(ECO_WORK)/route/eco_route_move.txt ] && [ $$round -lt $(ECO_ROUNDS) ] || exit 1; \
	  cat $(ECO_WORK)/route/eco_route_move.txt >> $(ECO_RESULTS)/6_0_eco_move.txt; \
	  $(ECO_APPLY) || exit 1; \
	done
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_splice.tcl RUN_LOG_NAME_STEM=6_0_eco_splice $(ECO_ROUTE_ENV) \
	  TXNC_ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_check  TXNC_ECO_PHASE=check
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_swap   TXNC_ECO_PHASE=swap
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_repair TXNC_ECO_PHASE=repair
	$(call TOUCHED_ROUTE,repair,6_1_fill_pre_eco.odb,$(ECO_ORFS),$(ECO_RESULTS),$(ECO_WORK))

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# Hand-off views of the ECO'd block, from its own sign-off parasitics
ECO_SIGNOFF_SPEF = build/signoff/txnc-$(ECO_NAME)/parasitics

handoff-eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff HANDOFF_WORK=$(ECO_WORK) HANDOFF=build/handoff_$(ECO_NAME) \
	  HANDOFF_SPEF=$(ECO_SIGNOFF_SPEF)

# Slack of the paths through the new cells, one corner and mode a session
eco-paths: $(ECO_RESULTS)/6_final.odb
	for pair in slow:SS fast:FF; do for mode in func shift; do \
	  corner=$${pair%%:*}; spef=$${pair##*:}; \
	  $(ECO_ORFS) run RUN_SCRIPT=scripts/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths_$${corner}_$$mode \
	    TXNC_CORNER=$$corner TXNC_SDC=constraints/$$mode.sdc TXNC_ODB=$(ECO_RESULTS)/6_final.odb \
	    TXNC_SPEF=$(ECO_SIGNOFF_SPEF)/$$spef.spef TXNC_CELLS=$(ECO_RESULTS)/6_0_eco_cells.txt \
	    TXNC_OUT=$(ECO_REPORTS)/eco_paths_$${corner}_$$mode.txt || exit 1; \
	done; done
	cat $(ECO_REPORTS)/eco_paths_*.txt

endif
