# Japura-EQ build

FLOW_HOME ?= /opt/orfs/flow
# Threads of every stage, pinned so that runs repeat exactly; detailed
# routing takes 35 GB at 12 threads, so only one route runs at a time
NUM_CORES ?= 10
ROUTE_CORES ?= 12
WORK_HOME ?= build/flow
RESULTS = $(WORK_HOME)/results/asap7/japura_eq/base
FINAL = $(WORK_HOME)/results/asap7/japura_eq/closed
STAGE = scripts/stage_time.sh $(WORK_HOME)/stage_times.csv
OPENROAD ?= openroad
PYTHON ?= python3

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, so synthesis must not pick it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# LEAN=1 places without the timing and routability passes, which take most
# of global placement, and without the setup repair after detailed placement,
# so that CI stays near its time budget.
LEAN_SETTINGS = $(if $(LEAN),GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 PLACE_REPAIR=0)

# ORFS's own rules are not safe to run in parallel, so its make runs with -j1
# even when make ci runs the sign-off and the flow side by side.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(LEAN_SETTINGS) \
	YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)

CHECK_FLOORPLAN = $(OPENROAD) -no_init -no_splash -exit -threads 1 -python scripts/check_floorplan.py

.PHONY: all synth outline floorplan place early check-floorplan check-floorplan-selftest \
	ci ci-signoff ci-flow ci-early shift-proof shift-proof-selftest model-check reset-check directed cts route route-eco route-eco-skew route-eco-repair route-tune gds views \
	signoff signoff-run record \
	own-checks own-checks-eco own-checks-port own-checks-run own-checks-eco-run own-checks-port-run clean

all: place

# Synthesis
synth:
	$(STAGE) synth $(ORFS) synth

# Outline that the frozen netlist asks for, against the fixed one in the settings
outline: synth
	OUTLINE_NETLIST=$(RESULTS)/1_synth.odb OUTLINE_FILE=$(WORK_HOME)/japura_eq_outline.mk \
		$(OPENROAD) -no_init -no_splash -exit -threads 1 flow/floorplan.tcl

# Floorplan, macros, pins, taps and power grid
floorplan: synth
	$(STAGE) floorplan $(ORFS) floorplan

# Placement through detailed placement
place: floorplan
	$(STAGE) place $(ORFS) place

# Constraints and taps on the placed database
early: place
	signoff run signoff/japura_eq.toml --early $(RESULTS)/3_place.odb --out $(WORK_HOME)/signoff_early

# Floorplan and scan targets
check-floorplan: place
	$(CHECK_FLOORPLAN) $(RESULTS)/3_place.odb flow/config.mk

# Show that the check fails on a broken copy of the settings
check-floorplan-selftest: place
	sed -e 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M9/' \
		flow/config.mk > $(WORK_HOME)/config_broken.mk
	! $(CHECK_FLOORPLAN) $(RESULTS)/3_place.odb $(WORK_HOME)/config_broken.mk
	@echo "check_floorplan failed on the broken settings, as it must"
	SLVT_SHARE_LIMIT=1 $(CHECK_FLOORPLAN) $(RESULTS)/3_place.odb flow/config.mk \
		> $(WORK_HOME)/check_slvt_broken.log || true
	grep -q "^FAIL SLVT share" $(WORK_HOME)/check_slvt_broken.log
	@echo "check_floorplan failed on a 1% SLVT limit, as it must"
	sed -e 's/^export CORE_AREA = 2.160/export CORE_AREA = 2.700/' flow/config.mk > $(WORK_HOME)/config_outline.mk
	$(CHECK_FLOORPLAN) $(RESULTS)/3_place.odb $(WORK_HOME)/config_outline.mk \
		> $(WORK_HOME)/check_outline_broken.log || true
	grep -q "^FAIL outline CORE_AREA" $(WORK_HOME)/check_outline_broken.log
	@echo "check_floorplan failed on a moved core outline, as it must"

# Continuous integration
# .ci/run runs the six steps side by side within its thread budget and
# counts what passed: ci-flow, ci-early, model-check, reset-check,
# directed and ci-signoff.
CI_WORK = build/ci
CI_FLOW_CORES ?= 1
CI_SIGNOFF_JOBS ?= 3
CI_EARLY_JOBS ?= 4

ci:
	.ci/run

# Bench, coverage and mutants
ci-signoff:
	signoff run signoff/japura_eq.toml --only lock,design,bench,coverage,mutants \
		-j $(CI_SIGNOFF_JOBS) --out build/ci_signoff
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory port-bench

# No flop takes a reset without a clock edge, and the check fails on a
# synchronizer with an asynchronous clear
reset-check:
	$(PYTHON) scripts/check_reset_sync.py
	! $(PYTHON) scripts/check_reset_sync.py --work build/check_reset_sync_bad \
		--files $$(ls rtl/*.sv | grep -v rtl/eq_reset_sync.sv) tests/bad/eq_reset_sync.sv
	@echo "check_reset_sync failed on the asynchronous synchronizer, as it must"

# Directed cases that run too long for the sign-off bench
directed:
	scripts/run_directed.sh

# Reference model self-test and a replay of every committed case
model-check:
	$(PYTHON) model/japura_model.py --selftest
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_cases.py --check --port-registers

# Flow through placement and the floorplan checks, in a folder of its own
# Placement reads the slow corner alone, which halves the Liberty reading
# at the start of each session. The lean run repairs no timing, so only
# the slew and capacitance repair sees the change, and the early sign-off
# reads every corner itself.
ci-flow:
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest \
		WORK_HOME=$(CI_WORK) LEAN=1 NUM_CORES=$(CI_FLOW_CORES) CORNERS=slow

# Constraints and taps on CI's placed database, which must exist already
ci-early:
	signoff run signoff/japura_eq.toml --early $(CI_WORK)/results/asap7/japura_eq/base/3_place.odb \
		-j $(CI_EARLY_JOBS) --out $(CI_WORK)/signoff_early
	$(MAKE) --no-print-directory shift-proof-selftest \
		SHIFT_PROOF_ODB=$(CI_WORK)/results/asap7/japura_eq/base/3_place.odb SHIFT_PROOF_WORK=$(CI_WORK)/shift_proof

# Proof that the shift mode's hold exceptions end only on scan flop D pins
# that ignore D while scan_en is 1, on a database with scan flops; the
# self-test also sees the proof fail on an exception at the scan inputs and
# on a flop whose SE is not driven from scan_en
SHIFT_SDC = constraints/japura_eq_shift.sdc
SHIFT_PROOF_ODB ?= $(FINAL)/6_final.odb
SHIFT_PROOF_WORK ?= $(WORK_HOME)/shift_proof
SHIFT_PROOF = $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_shift_exceptions.tcl

shift-proof:
	mkdir -p $(SHIFT_PROOF_WORK)
	SHIFT_PROOF_WORK=$(SHIFT_PROOF_WORK) SHIFT_PROOF_ODB=$(SHIFT_PROOF_ODB) SHIFT_PROOF_SDC=$(SHIFT_SDC) \
		$(SHIFT_PROOF) > $(SHIFT_PROOF_WORK)/proof.log 2>&1 || { cat $(SHIFT_PROOF_WORK)/proof.log; exit 1; }
	grep "^SHIFTPROOF" $(SHIFT_PROOF_WORK)/proof.log

shift-proof-selftest: shift-proof
	! SHIFT_PROOF_WORK=$(SHIFT_PROOF_WORK) SHIFT_PROOF_ODB=$(SHIFT_PROOF_ODB) \
		SHIFT_PROOF_SDC="$(SHIFT_SDC) tests/bad/shift_si_exception.sdc" \
		$(SHIFT_PROOF) > $(SHIFT_PROOF_WORK)/bad_si.log 2>&1
	grep -m 3 "^SHIFTPROOF FAIL: .*/SI, which is not a D pin" $(SHIFT_PROOF_WORK)/bad_si.log
	! SHIFT_PROOF_WORK=$(SHIFT_PROOF_WORK) SHIFT_PROOF_ODB=$(SHIFT_PROOF_ODB) SHIFT_PROOF_SDC=$(SHIFT_SDC) \
		SHIFT_PROOF_BREAK_SE=1 $(SHIFT_PROOF) > $(SHIFT_PROOF_WORK)/bad_se.log 2>&1
	grep -m 3 "^SHIFTPROOF FAIL: .*whose SE is not scan_en: driven by" $(SHIFT_PROOF_WORK)/bad_se.log
	@echo "check_shift_exceptions failed on the SI exception and on the moved SE, as it must"

# Later stages
cts: place
	$(STAGE) cts $(ORFS) cts

route: cts
	$(STAGE) route $(ORFS) NUM_CORES=$(ROUTE_CORES) route

# Repair of the routed database, written as the variant 'closed'
# The routed block is first tuned in place: where setup misses its margin
# on the extraction, cells swap to another threshold voltage of the same
# outline and pins, which changes no wire (the tune macro below). If the
# tuned database then meets setup with the tune margin (ECO_TUNE_MARGIN),
# hold and the electrical limits, it is the result, and no wire is routed
# again. In run p18 the routed block read -3.8 ps of setup on 4 endpoints
# with hold and the electrical limits met, and the repair and its route of
# the whole block took 1 h 44 min for those picoseconds; a swap of threshold
# voltage on p18's repaired route closed -4.5 ps in 3 cells.
# Otherwise the repair starts again from the routed database: the repair
# step copies it unchanged when it meets setup with its margin, hold and the
# electrical limits, or writes the repaired database, and a session of its
# own routes the whole block again along its guides
# (flow/route_session.tcl), which the extraction and the tune macro follow.
# If the repair or its route fails, the routed database goes on unrepaired,
# so that sign-off still reports every miss, and the stage's exit status
# stays in the log.
ROUTE_ECO = env ECO_SOURCE_VARIANT=base $(ORFS) FLOW_VARIANT=closed run RUN_SCRIPT=flow/route_eco.tcl
ROUTE_SESSION = run RUN_SCRIPT=flow/route_session.tcl NUM_CORES=$(ROUTE_CORES)
ECO_TUNE_MARGIN ?= 5
export ECO_TUNE_MARGIN

route-eco: route
	mkdir -p $(FINAL)
	rm -f $(FINAL)/5_4_route_eco_placed.odb $(FINAL)/5_4_route_eco_after.spef
	ECO_STEP=before $(STAGE) route-eco-before $(ROUTE_ECO) RUN_LOG_NAME_STEM=5_4_route_eco_before
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FINAL)/
	cp $(FINAL)/5_4_route_eco_before.spef $(FINAL)/5_4_route_eco_after.spef
	$(call tune,$(ORFS) FLOW_VARIANT=closed,$(FINAL),$(STAGE))
	if ECO_STEP=judge ECO_SETUP_MARGIN=$(ECO_TUNE_MARGIN) $(STAGE) route-eco-judge $(ROUTE_ECO) \
		RUN_LOG_NAME_STEM=5_4_route_eco_judge; then \
		echo "route-eco: the routed database, tuned in place, meets its margins, and no wire is routed again"; \
	else \
		echo "route-eco: the tuned database misses its margins (log 5_4_route_eco_judge), delaying the clocks of its failing flops"; \
		$(MAKE) --no-print-directory route-eco-skew || { \
			echo "route-eco: the clock delay missed its margins or failed (logs 5_4_route_eco_skew*), repairing the routed database"; \
			cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FINAL)/; \
			$(MAKE) --no-print-directory route-eco-repair; }; \
	fi
	test -s $(FINAL)/5_route.odb

# Useful skew on the routed database, then its route, extraction, tuning
# and judge
# Where the setup misses sit on flops whose outputs have setup to spare, a
# buffer ahead of their clock pins, and delay buffers ahead of their scan
# inputs where hold needs them, close the miss without touching the path
# (ECO_STEP=skew in flow/route_eco.tcl). In run p25 the routed block read
# -20.6 ps at u_filter.pair_sum[2][23] through 28 SLVT cells, captured 59 ps
# earlier than it was launched, and the repair's setup pass left it at -28
# ps on its global-route estimate. The target fails when any step fails or
# the judge finds a margin missed, and the repair then starts again from the
# routed database.
route-eco-skew:
	rm -f $(FINAL)/5_4_route_eco_placed.odb
	ECO_STEP=skew ECO_SETUP_MARGIN=$(ECO_TUNE_MARGIN) $(STAGE) route-eco-skew $(ROUTE_ECO) RUN_LOG_NAME_STEM=5_4_route_eco_skew
	ROUTE_STEM=5_4_route_eco_placed ROUTE_WHOLE=0 $(STAGE) route-eco-skew-route \
		$(ORFS) FLOW_VARIANT=closed $(ROUTE_SESSION) RUN_LOG_NAME_STEM=5_4_route_eco_skew_route
	rm -f $(FINAL)/5_4_route_eco_after.spef
	ECO_STEP=after $(STAGE) route-eco-skew-after $(ROUTE_ECO) RUN_LOG_NAME_STEM=5_4_route_eco_skew_after
	$(call tune,$(ORFS) FLOW_VARIANT=closed,$(FINAL),$(STAGE))
	ECO_STEP=judge ECO_SETUP_MARGIN=$(ECO_TUNE_MARGIN) $(STAGE) route-eco-skew-judge $(ROUTE_ECO) \
		RUN_LOG_NAME_STEM=5_4_route_eco_skew_judge

# The repair of the routed database and its route, then the extraction and
# the tune macro
route-eco-repair:
	rm -f $(FINAL)/5_4_route_eco_placed.odb $(FINAL)/5_4_route_eco_after.spef
	{ ECO_STEP=repair $(STAGE) route-eco-repair $(ROUTE_ECO) RUN_LOG_NAME_STEM=5_4_route_eco_repair && \
		{ test ! -e $(FINAL)/5_4_route_eco_placed.odb || \
			ROUTE_STEM=5_4_route_eco_placed ROUTE_WHOLE=1 $(STAGE) route-eco-route \
			$(ORFS) FLOW_VARIANT=closed $(ROUTE_SESSION) RUN_LOG_NAME_STEM=5_4_route_eco_route; }; } || { \
		echo "route-eco: the repair or its route failed (logs 5_4_route_eco_repair, 5_4_route_eco_route), the routed database goes on unrepaired"; \
		cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FINAL)/; }
	ECO_STEP=after $(STAGE) route-eco-after $(ROUTE_ECO) RUN_LOG_NAME_STEM=5_4_route_eco_after
	$(call tune,$(ORFS) FLOW_VARIANT=closed,$(FINAL),$(STAGE))
	test -s $(FINAL)/5_route.odb

# Swap threshold voltages on a routed database where setup misses its
# margin on the extraction, then extract again. ECO_STEP=tune in
# flow/route_eco.tcl finds the swaps on the extraction, flow/tune_swap.tcl
# applies them to the routed database in a session of its own, and no wire
# changes. If a step fails, the database goes on as it was, and sign-off
# reports what is missed. Arguments: the ORFS command with its variant, its
# results folder and the stage timer.
define tune
	rm -f $(2)/5_4_route_eco_tuned.odb $(2)/5_4_route_eco_swaps.txt
	ECO_STEP=tune $(3) route-eco-tune env ECO_SOURCE_VARIANT=base $(1) \
		run RUN_SCRIPT=flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco_tune || \
		echo "tune: finding the swaps of threshold voltage failed (log 5_4_route_eco_tune), the database goes on as routed"
	test ! -e $(2)/5_4_route_eco_swaps.txt || { \
		$(3) route-eco-swap $(1) run RUN_SCRIPT=flow/tune_swap.tcl RUN_LOG_NAME_STEM=5_4_route_eco_swap && \
		mv $(2)/5_4_route_eco_tuned.odb $(2)/5_route.odb && \
		ECO_STEP=after $(3) route-eco-after-tune env ECO_SOURCE_VARIANT=base $(1) \
			run RUN_SCRIPT=flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco_after_tune; } || \
		echo "tune: the swaps or the extraction after them failed (logs 5_4_route_eco_swap, 5_4_route_eco_after_tune)"
endef

# The same swap alone, on a database that route-eco has written
route-tune:
	$(call tune,$(ORFS) FLOW_VARIANT=closed,$(FINAL),$(STAGE))

# Fill, final report and GDS of the repaired database
gds: route-eco
	$(STAGE) finish $(ORFS) FLOW_VARIANT=closed do-finish
	$(STAGE) gds $(ORFS) FLOW_VARIANT=closed do-gds
	test -s $(FINAL)/6_final.gds

# The sign-off command beside the project's own checks, for the three revisions
# Each revision's command runs once, with the release bars, and the target
# fails when any of them or any own check failed.
SIGNOFF_JOBS ?= 6

# Two jobs, so that the ECO revisions' synthesis runs beside the base
# revision's flow (ORFS's own make stays at -j1)
signoff:
	$(MAKE) --no-print-directory -j2 signoff-run

# The three revisions' own checks run one after the other beside the
# sign-off runs, which take longer. The port revision's sign-off run follows
# the bound revision's, so that at most two share the memory. Two runs and
# an own check peaked at 44.1 GB of 47 in run p20, and all of them side by
# side, with a views run besides, ran out of memory in run p19.
signoff-run: gds eco-gds port-gds pin-table
	status=0; \
	{ own_status=0; \
	$(STAGE) own-checks $(MAKE) --no-print-directory own-checks-run NUM_CORES=2 \
		> $(WORK_HOME)/own_checks.log 2>&1 || own_status=1; \
	$(STAGE) own-checks-eco $(MAKE) --no-print-directory own-checks-eco-run NUM_CORES=2 \
		> $(ECO_FLOW)/own_checks.log 2>&1 || own_status=1; \
	$(STAGE) own-checks-port $(MAKE) --no-print-directory own-checks-port-run NUM_CORES=2 \
		> $(PORT_FLOW)/own_checks.log 2>&1 || own_status=1; \
	exit $$own_status; } & own=$$!; \
	{ eco_status=0; \
	$(STAGE) signoff-eco signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_JOBS) \
		--out $(ECO_FLOW)/signoff > $(ECO_FLOW)/signoff.log 2>&1 || eco_status=1; \
	$(STAGE) signoff-port signoff run $(PORT_CONFIG) --release -j $(SIGNOFF_JOBS) \
		--out $(PORT_FLOW)/signoff > $(PORT_FLOW)/signoff.log 2>&1 || eco_status=1; \
	exit $$eco_status; } & eco=$$!; \
	$(STAGE) signoff signoff run signoff/japura_eq.toml -D work=$(WORK_HOME) --release \
		-j $(SIGNOFF_JOBS) --out $(WORK_HOME)/signoff || status=1; \
	wait $$eco || status=1; \
	cat $(ECO_FLOW)/signoff.log $(PORT_FLOW)/signoff.log; \
	wait $$own || status=1; \
	cat $(WORK_HOME)/own_checks.log $(ECO_FLOW)/own_checks.log $(PORT_FLOW)/own_checks.log; \
	exit $$status

# The record of the main figures
# A release run compares its figures with runs/signoff.csv and cannot write
# it. After a change that moves them, this run of its own on the built
# design writes the file, which is then committed.
record:
	$(STAGE) signoff-record signoff run signoff/japura_eq.toml -D work=$(WORK_HOME) --record \
		-j $(SIGNOFF_JOBS) --out $(WORK_HOME)/signoff_record

# Targets that the sign-off command does not measure
# Every check runs, and the target fails at the end if any failed.
CHECK_RESULTS ?= $(FINAL)
CHECK_LOGS ?= $(WORK_HOME)
CHECK_TREE ?= $(RESULTS)/4_1_tree.odb
CHECK_SOURCE ?= .
CHECK_STANDIN ?= rtl-standin RTL_STANDIN_ODB=$(CHECK_RESULTS)/6_final.odb
LOOP_RESERVED_MIN ?= 300

own-checks: gds
	$(MAKE) --no-print-directory own-checks-run

own-checks-eco: eco-gds
	$(MAKE) --no-print-directory own-checks-eco-run

own-checks-port: port-gds
	$(MAKE) --no-print-directory own-checks-port-run

# The ECO keeps the base revision's tree, so the check of the tree before
# repair is the base revision's
own-checks-eco-run:
	$(MAKE) --no-print-directory own-checks-run CHECK_RESULTS=$(ECO_RESULTS) CHECK_LOGS=$(ECO_FLOW) \
		CHECK_TREE= CHECK_SOURCE=$(ECO_SRC) CHECK_STANDIN=rtl-standin-eco LOOP_RESERVED_MIN=0

# The port revision keeps the base revision's tree too, and leaves the
# filter alone, so its reserved stage keeps the base revision's margin
own-checks-port-run:
	$(MAKE) --no-print-directory own-checks-run CHECK_RESULTS=$(PORT_RESULTS) CHECK_LOGS=$(PORT_FLOW) \
		CHECK_TREE= CHECK_SOURCE=$(PORT_SRC) CHECK_STANDIN=rtl-standin-port

own-checks-run:
	status=0; \
	$(CHECK_FLOORPLAN) $(CHECK_RESULTS)/6_final.odb flow/config.mk || status=1; \
	for corner in SS TT FF; do \
		CLOCK_CORNER=$$corner CLOCK_ODB=$(CHECK_RESULTS)/6_final.odb CLOCK_SDC=$(CHECK_RESULTS)/6_final.sdc \
		CLOCK_SPEF=$(CHECK_RESULTS)/6_final.spef \
			$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/report_clock.tcl \
			> $(CHECK_LOGS)/clock_$$corner.log || status=1; \
		grep "^CLOCK" $(CHECK_LOGS)/clock_$$corner.log; \
	done; \
	if [ -n "$(CHECK_TREE)" ]; then \
		CLOCK_CORNER=SS CLOCK_ODB=$(CHECK_TREE) CLOCK_SDC=$(RESULTS)/4_cts.sdc CLOCK_INSERTION_LIMIT=320 \
			$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/report_clock.tcl \
			> $(CHECK_LOGS)/clock_tree_SS.log || status=1; \
		grep "^CLOCK" $(CHECK_LOGS)/clock_tree_SS.log; \
	fi; \
	LOOP_RESERVED_MIN=$(LOOP_RESERVED_MIN) LOOP_ODB=$(CHECK_RESULTS)/6_final.odb LOOP_SDC=$(CHECK_RESULTS)/6_final.sdc \
		LOOP_SPEF=$(CHECK_RESULTS)/6_final.spef \
		$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/report_loops.tcl \
		> $(CHECK_LOGS)/loops.log || status=1; \
	grep "^LOOP" $(CHECK_LOGS)/loops.log; \
	SCAN_OUT=$(CHECK_LOGS)/scan_shift scripts/sim_scan_shift.sh $(CHECK_RESULTS)/6_final.odb || status=1; \
	SIM_SOURCE=$(CHECK_SOURCE) SIM_OUT=$(CHECK_LOGS)/four_state scripts/sim_four_state.sh || status=1; \
	$(MAKE) --no-print-directory $(CHECK_STANDIN) || status=1; \
	$(MAKE) --no-print-directory shift-proof SHIFT_PROOF_ODB=$(CHECK_RESULTS)/6_final.odb \
		SHIFT_PROOF_WORK=$(CHECK_LOGS)/shift_proof || status=1; \
	echo "own-checks: $(CHECK_RESULTS), exit $$status"; \
	exit $$status

clean:
	rm -rf $(WORK_HOME)

include flow/views.mk
include flow/pictures.mk
include eco/eco.mk
include flow/rtl_standin.mk
