# Nyasa-CDR build

# Each step reruns only when the content of its inputs or its command
# changes (scripts/stamp.py), whatever the files' dates.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

STAMP = python3 scripts/stamp.py
OPENROAD = openroad -no_splash -threads 8 -exit
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

LANE = build/cdr_lane
TOP = build/cdr_top

COMMON_RTL = rtl/common/cdr_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
  rtl/common/clock_gate.sv
LANE_RTL = $(COMMON_RTL) rtl/common/sram_2clk_64x64.sv $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL = $(COMMON_RTL) rtl/common/sram_1p_256x128.sv $(sort $(wildcard rtl/top/*.sv))

# ORFS synthesis of one level into build/LEVEL/orfs, netlist copied to build/LEVEL/synth.v
synthesize = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)" \
  clean_synth synth > build/$(1)/synth.log 2>&1 && \
  cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v build/$(1)/synth.v && \
  cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt

# one OpenROAD stage of a level, logged in its build folder
stage = LEVEL=$(1) BUILD_DIR=build/$(1) $(OPENROAD) $(2) > build/$(1)/$(3).log 2>&1

# A change pass $(1), run again while its route adds a net to tear up to the
# list $(2) and says so in its log $(3) (flow/route_changes.tcl), at most
# four times. The list starts empty.
retry_route = rm -f $(2) && for attempt in 1 2 3 4; do $(1) && break; \
  grep -q "route_changes: torn up next time" $(3) && [ $$attempt -lt 4 ] || exit 1; done

.PHONY: lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-cts lane-groute lane-droute lane-eco
.PHONY: lane-trim lane-clock lane-final lane-gds lane-views top-synth top-floorplan top-pdn top-scan top-place top-cts
.PHONY: top-groute top-droute top-eco top-eco2 top-eco3 top-scan-end top-final top-gds
.PHONY: ci-flow test-ci-flow check-floorplan test-check-floorplan lane-image top-image clean-lane clean-top

# lane partition
lane-synth:
	@mkdir -p $(LANE)
	@$(STAMP) $(LANE)/synth.stamp $(LANE_RTL) flow/cdr_lane/config.mk constraints/cdr_lane_func.sdc -- \
	  '$(call synthesize,cdr_lane)'

lane-floorplan: lane-synth
	@$(STAMP) $(LANE)/floorplan.stamp $(LANE)/synth.v flow/cdr_lane/floorplan.tcl flow/libraries.tcl \
	  constraints/cdr_lane_func.sdc -- '$(call stage,cdr_lane,flow/cdr_lane/floorplan.tcl,floorplan)'

lane-pdn: lane-floorplan
	@$(STAMP) $(LANE)/pdn.stamp $(LANE)/floorplan.odb flow/cdr_lane/pdn.tcl -- \
	  '$(call stage,cdr_lane,flow/cdr_lane/pdn.tcl,pdn)'

lane-scan: lane-pdn
	@$(STAMP) $(LANE)/scan.stamp $(LANE)/pdn.odb flow/scan.tcl -- \
	  '$(call stage,cdr_lane,flow/scan.tcl,scan)'

lane-place: lane-scan
	@$(STAMP) $(LANE)/place.stamp $(LANE)/scan.odb flow/place.tcl flow/scan.tcl flow/libraries.tcl \
	  constraints/cdr_lane_func.sdc -- '$(call stage,cdr_lane,flow/place.tcl,place)'

lane-cts: lane-place
	@$(STAMP) $(LANE)/cts.stamp $(LANE)/place.odb flow/cts.tcl flow/libraries.tcl \
	  constraints/cdr_lane_func.sdc -- '$(call stage,cdr_lane,flow/cts.tcl,cts)'

lane-groute: lane-cts
	@$(STAMP) $(LANE)/groute.stamp $(LANE)/cts.odb flow/groute.tcl flow/libraries.tcl \
	  constraints/cdr_lane_func.sdc -- '$(call stage,cdr_lane,flow/groute.tcl,groute)'

lane-droute: lane-groute
	@$(STAMP) $(LANE)/droute.stamp $(LANE)/groute.odb flow/droute.tcl flow/libraries.tcl -- \
	  '$(call stage,cdr_lane,flow/droute.tcl,droute)'

# Change on the routed partition, as on the top: on the first layout with
# the lane word timed from the pin (lane_route_7), one bit of the word missed
# setup at SS by 37 ps through its hold delay once routed.
lane-eco: lane-droute
	@$(STAMP) $(LANE)/eco.stamp $(LANE)/route.odb flow/extract.tcl flow/eco.tcl flow/route_changes.tcl \
	  flow/libraries.tcl constraints/cdr_lane_func.sdc -- \
	  '$(call stage,cdr_lane,flow/extract.tcl,extract) && \
   $(call retry_route,$(call stage,cdr_lane,flow/eco.tcl,eco),$(LANE)/eco_torn_nets.txt,$(LANE)/eco.log)'

# A pass that takes out the hold delay that the partition's channel holds
# beyond the word's need, on the change stage's layout extracted again
# (flow/cdr_lane/trim.tcl says why). Its routed database is the change
# stage's result, in a folder of its own.
lane-trim: lane-eco
	@mkdir -p $(LANE)/trim
	@$(STAMP) $(LANE)/trim.stamp $(LANE)/eco.odb flow/extract.tcl flow/cdr_lane/trim.tcl flow/route_changes.tcl \
	  flow/cdr_lane/trim_check.tcl scripts/check_floorplan.py flow/libraries.tcl constraints/cdr_lane_func.sdc -- \
	  'rm -f $(LANE)/trim/eco.odb && cp $(LANE)/eco.odb $(LANE)/trim/route.odb && \
	   LEVEL=cdr_lane BUILD_DIR=$(LANE)/trim $(OPENROAD) flow/extract.tcl > $(LANE)/trim_extract.log 2>&1 && \
	   $(call retry_route,LEVEL=cdr_lane BUILD_DIR=$(LANE)/trim $(OPENROAD) flow/cdr_lane/trim.tcl > $(LANE)/trim.log 2>&1,$(LANE)/trim/trim_torn_nets.txt,$(LANE)/trim.log) && \
	   $(call trim_check,$(LANE)/trim/trimmed.odb,$(LANE)/trim.log,$(LANE)/trim/check) && \
	   mv $(LANE)/trim/trimmed.odb $(LANE)/trim/eco.odb'

# The trim pass's result, judged before the stage hands it on: the layout
# extracted again in folder $(3), timing at each corner in a session of its
# own, and the floorplan check with the channel's density. $(1) is the
# database and $(2) the pass's log.
trim_check = mkdir -p $(3) && cp $(1) $(3)/route.odb && \
  LEVEL=cdr_lane BUILD_DIR=$(3) $(OPENROAD) flow/extract.tcl > $(3)/extract.log 2>&1 && \
  $(foreach corner,slow fast,CHECK_CORNER=$(corner) TRIM_LOG=$(2) TRIM_ENDPOINTS=$(LANE)/trim/trim_endpoints.txt \
    LEVEL=cdr_lane BUILD_DIR=$(3) $(OPENROAD) flow/cdr_lane/trim_check.tcl > $(3)/check_$(corner).log 2>&1 && ) \
  $(ODB_PYTHON) scripts/check_floorplan.py cdr_lane $(1) > $(3)/floorplan.log 2>&1

# The trim check must fail on a layout without its hold buffers, on the
# layout before the pass (the channel's density) and on a pass log that
# reports routing violations.
.PHONY: test-trim-check
test-trim-check: lane-trim
	LEVEL=cdr_lane $(OPENROAD) tests/cases/trim_overdone.tcl > $(LANE)/trim_overdone.log 2>&1
	@rm -rf $(LANE)/trim/test_overdone
	@if ( $(call trim_check,$(LANE)/trim/overdone.odb,$(LANE)/trim.log,$(LANE)/trim/test_overdone) ); then \
	  echo "test-trim-check: the layout without hold buffers passed"; exit 1; fi
	@cat $(LANE)/trim/test_overdone/check_*.log | grep "trim_check: FAIL: hold" || \
	  { echo "test-trim-check: the layout without hold buffers failed, but not on hold"; exit 1; }
	@if $(ODB_PYTHON) scripts/check_floorplan.py cdr_lane $(LANE)/eco.odb > $(LANE)/trim/test_untrimmed.log 2>&1; then \
	  echo "test-trim-check: the layout before the pass passed"; exit 1; fi
	@grep "^FAIL channel density" $(LANE)/trim/test_untrimmed.log || \
	  { echo "test-trim-check: the layout before the pass failed, but not on the channel"; exit 1; }
	@sed 's/Number of violations = 0\./Number of violations = 3./' $(LANE)/trim.log > $(LANE)/trim/test_violations.log
	@if CHECK_CORNER=slow TRIM_LOG=$(LANE)/trim/test_violations.log TRIM_ENDPOINTS=$(LANE)/trim/trim_endpoints.txt \
	  LEVEL=cdr_lane BUILD_DIR=$(LANE)/trim/check $(OPENROAD) flow/cdr_lane/trim_check.tcl \
	  > $(LANE)/trim/test_violations_check.log 2>&1; then \
	  echo "test-trim-check: the log with routing violations passed"; exit 1; fi
	@grep "trim_check: FAIL: routing violations 3" $(LANE)/trim/test_violations_check.log || \
	  { echo "test-trim-check: the log with routing violations failed, but not on them"; exit 1; }
	@echo "test-trim-check: all three bad inputs were caught"

# Clock sinks over the slew target at TT moved to a nearer leaf buffer, on
# the trimmed partition extracted with the cuts' resistance (the top's
# extraction script, which serves any level), in a folder of its own.
lane-clock: lane-trim
	@mkdir -p $(LANE)/clock
	@$(STAMP) $(LANE)/clock.stamp $(LANE)/trim/eco.odb flow/cdr_top/extract.tcl flow/cut_resistance.tcl \
	  flow/cdr_lane/clock_sinks.tcl flow/route_changes.tcl flow/libraries.tcl constraints/cdr_lane_func.sdc -- \
	  'rm -f $(LANE)/clock/eco.odb && cp $(LANE)/trim/eco.odb $(LANE)/clock/route.odb && \
	   LEVEL=cdr_lane BUILD_DIR=$(LANE)/clock $(OPENROAD) flow/cdr_top/extract.tcl > $(LANE)/clock_extract.log 2>&1 && \
	   $(call retry_route,LEVEL=cdr_lane BUILD_DIR=$(LANE)/clock $(OPENROAD) flow/cdr_lane/clock_sinks.tcl > $(LANE)/clock.log 2>&1,$(LANE)/clock/clock_torn_nets.txt,$(LANE)/clock.log)'

lane-final: lane-clock
	@$(STAMP) $(LANE)/final.stamp $(LANE)/clock/eco.odb flow/final.tcl flow/cut_resistance.tcl flow/libraries.tcl \
	  constraints/cdr_lane_func.sdc -- 'ROUTED_DB=clock/eco.odb $(call stage,cdr_lane,flow/final.tcl,final)'

lane-gds: lane-final
	@$(STAMP) $(LANE)/gds.stamp $(LANE)/final.def flow/gds.sh -- 'flow/gds.sh cdr_lane'

# abstract LEF and one Liberty view per corner, each in a session of its own
lane-views: lane-final
	@mkdir -p $(LANE)/views
	@$(STAMP) $(LANE)/views.stamp $(LANE)/final.odb $(LANE)/final.spef flow/views.tcl flow/libraries.tcl \
	  constraints/cdr_lane_func.sdc -- \
	  '$(foreach view,lef slow typical fast,VIEW=$(view) $(call stage,cdr_lane,flow/views.tcl,views_$(view)) && ) true'

# The partition's released views: its abstract and one timing view per
# corner, written by flow/views.tcl from the routed partition and committed
# under partition/cdr_lane as copies, so that the top is laid out while the
# partition is built beside it. lane-release copies them again after the
# partition changes; the partition's sign-off (rebuilt, in
# signoff/cdr_lane.toml) fails unless each equals the view as built.
RELEASE = partition/cdr_lane
.PHONY: lane-release
lane-release: lane-views
	cp $(LANE)/views/cdr_lane.lef $(foreach corner,slow typical fast,$(LANE)/views/cdr_lane_$(corner).lib) $(RELEASE)/

# top, with cdr_lane as a hardened macro
# Every top stage after synthesis reads the partition's released timing view
# of each corner that it loads (flow/libraries.tcl), so its stamp hashes
# those views with the script: a partition released again with the same
# abstract but other timing redoes the top's layout.
TOP_LIBRARIES = flow/libraries.tcl $(foreach corner,slow typical fast,$(RELEASE)/cdr_lane_$(corner).lib)

# Synthesis reads the partition as a black box: its ports count, and the
# timing view's arcs do not, since no cell of the partition is mapped. The
# stamp hashes the abstract, which carries the same ports.
top-synth:
	@mkdir -p $(TOP)
	@$(STAMP) $(TOP)/synth.stamp $(TOP_RTL) flow/cdr_top/config.mk \
	  constraints/cdr_top_func.sdc $(RELEASE)/cdr_lane.lef $(RELEASE)/cdr_lane_slow.lib -- \
	  '$(call synthesize,cdr_top)'

top-floorplan: top-synth
	@$(STAMP) $(TOP)/floorplan.stamp $(TOP)/synth.v $(RELEASE)/cdr_lane.lef \
	  flow/cdr_top/floorplan.tcl $(TOP_LIBRARIES) constraints/cdr_top_func.sdc -- \
	  '$(call stage,cdr_top,flow/cdr_top/floorplan.tcl,floorplan)'

top-pdn: top-floorplan
	@$(STAMP) $(TOP)/pdn.stamp $(TOP)/floorplan.odb flow/cdr_top/pdn.tcl -- \
	  '$(call stage,cdr_top,flow/cdr_top/pdn.tcl,pdn)'

top-scan: top-pdn
	@$(STAMP) $(TOP)/scan.stamp $(TOP)/pdn.odb flow/scan.tcl -- \
	  '$(call stage,cdr_top,flow/scan.tcl,scan)'

top-place: top-scan
	@$(STAMP) $(TOP)/place.stamp $(TOP)/scan.odb flow/place.tcl flow/scan.tcl $(TOP_LIBRARIES) \
	  constraints/cdr_top_func.sdc -- '$(call stage,cdr_top,flow/place.tcl,place)'

top-cts: top-place
	@$(STAMP) $(TOP)/cts.stamp $(TOP)/place.odb flow/cts.tcl flow/cdr_top/cts_setup.tcl $(TOP_LIBRARIES) \
	  constraints/cdr_top_func.sdc -- '$(call stage,cdr_top,flow/cts.tcl,cts)'

# Global route, then the hold misses that its repair leaves, path by path.
top-groute: top-cts
	@$(STAMP) $(TOP)/groute.stamp $(TOP)/cts.odb flow/groute.tcl flow/mend_hold.tcl $(TOP_LIBRARIES) \
	  constraints/cdr_top_func.sdc -- '$(call stage,cdr_top,flow/groute.tcl,groute) && \
	  $(call stage,cdr_top,flow/mend_hold.tcl,mend_hold)'

top-droute: top-groute
	@$(STAMP) $(TOP)/droute.stamp $(TOP)/groute.odb flow/droute.tcl $(TOP_LIBRARIES) -- \
	  '$(call stage,cdr_top,flow/droute.tcl,droute)'

# Change on the routed top: extraction in a session of its own, then the
# repairs on the extracted wires and a route of the changed nets alone.
top-eco: top-droute
	@$(STAMP) $(TOP)/eco.stamp $(TOP)/route.odb flow/extract.tcl flow/eco.tcl flow/route_changes.tcl \
	  $(TOP_LIBRARIES) constraints/cdr_top_func.sdc -- \
	  '$(call stage,cdr_top,flow/extract.tcl,extract) && \
   $(call retry_route,$(call stage,cdr_top,flow/eco.tcl,eco),$(TOP)/eco_torn_nets.txt,$(TOP)/eco.log)'

# A second change pass, on the first one's layout extracted again. The first
# pass's own edits move hold at FF: on the clean-checkout top of c631420, a
# hold buffer on one sink of a long scan net took load off the others, and
# the routed top read -2.0 ps where the pass had left +11 ps. The second
# pass runs the same scripts in a folder of its own, whose routed database
# is the first pass's result.
top-eco2: top-eco
	@mkdir -p $(TOP)/eco2
	@$(STAMP) $(TOP)/eco2.stamp $(TOP)/eco.odb flow/extract.tcl flow/eco.tcl flow/route_changes.tcl \
	  $(TOP_LIBRARIES) constraints/cdr_top_func.sdc -- \
	  'cp $(TOP)/eco.odb $(TOP)/eco2/route.odb && \
	   LEVEL=cdr_top BUILD_DIR=$(TOP)/eco2 $(OPENROAD) flow/extract.tcl > $(TOP)/eco2_extract.log 2>&1 && \
	   $(call retry_route,LEVEL=cdr_top BUILD_DIR=$(TOP)/eco2 $(OPENROAD) flow/eco.tcl > $(TOP)/eco2.log 2>&1,$(TOP)/eco2/eco_torn_nets.txt,$(TOP)/eco2.log)'

# A third pass, for the top alone, on an extraction whose cuts have their
# resistance as at sign-off: threshold swaps for setup and on named clock
# cells, far clock sinks moved to a nearer leaf, and slew repair
# (flow/cdr_top/eco3.tcl says why each).
top-eco3: top-eco2
	@mkdir -p $(TOP)/eco3
	@$(STAMP) $(TOP)/eco3.stamp $(TOP)/eco2/eco.odb flow/cdr_top/extract.tcl flow/cut_resistance.tcl flow/cdr_top/eco3.tcl flow/route_changes.tcl \
	  $(TOP_LIBRARIES) constraints/cdr_top_func.sdc -- \
	  'cp $(TOP)/eco2/eco.odb $(TOP)/eco3/route.odb && \
	   LEVEL=cdr_top BUILD_DIR=$(TOP)/eco3 $(OPENROAD) flow/cdr_top/extract.tcl > $(TOP)/eco3_extract.log 2>&1 && \
	   $(call retry_route,LEVEL=cdr_top BUILD_DIR=$(TOP)/eco3 $(OPENROAD) flow/cdr_top/eco3.tcl > $(TOP)/eco3.log 2>&1,$(TOP)/eco3/eco3_torn_nets.txt,$(TOP)/eco3.log)'

# The chain end pass: no scan chain may end on a synchronizer's first stage
# (flow/cdr_top/scan_end.tcl says why the scan stage's stitcher misses one).
top-scan-end: top-eco3
	@mkdir -p $(TOP)/scan_end
	@$(STAMP) $(TOP)/scan_end.stamp $(TOP)/eco3/eco.odb flow/cdr_top/scan_end.tcl flow/route_changes.tcl -- \
	  'cp $(TOP)/eco3/eco.odb $(TOP)/scan_end/route.odb && \
	   $(call retry_route,LEVEL=cdr_top BUILD_DIR=$(TOP)/scan_end $(OPENROAD) flow/cdr_top/scan_end.tcl > $(TOP)/scan_end.log 2>&1,$(TOP)/scan_end/scan_end_torn_nets.txt,$(TOP)/scan_end.log)'

top-final: top-scan-end
	@$(STAMP) $(TOP)/final.stamp $(TOP)/scan_end/eco.odb flow/final.tcl flow/cut_resistance.tcl $(TOP_LIBRARIES) \
	  constraints/cdr_top_func.sdc -- 'ROUTED_DB=scan_end/eco.odb $(call stage,cdr_top,flow/final.tcl,final)'

top-gds: top-final lane-gds
	@$(STAMP) $(TOP)/gds.stamp $(TOP)/final.def $(LANE)/final.gds $(RELEASE)/cdr_lane.lef flow/gds.sh -- 'flow/gds.sh cdr_top'

# CI: the lane partition through placement. The stages stop on an
# unconstrained endpoint, an illegal macro or an unconnected supply; a
# constraint that matches nothing shows as an STA warning in their logs.
UNMATCHED = grep -H 'WARNING STA-[0-9]*\] .* not found'

ci-flow: lane-place
	@if $(UNMATCHED) $(LANE)/floorplan.log $(LANE)/place.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@echo "ci-flow: passed"

# the log check must catch a constraint on a port that does not exist
test-ci-flow: lane-place
	-LEVEL=cdr_lane $(OPENROAD) tests/cases/unmatched_constraint.tcl > $(LANE)/unmatched_constraint.log 2>&1
	@if ! $(UNMATCHED) $(LANE)/unmatched_constraint.log; then \
	  echo "test-ci-flow: the unmatched constraint was missed"; exit 1; fi
	@echo "test-ci-flow: the unmatched constraint was caught"

# floorplan and scan targets on the placed partition
check-floorplan: lane-place
	openroad -python -no_splash -exit scripts/check_floorplan.py cdr_lane $(LANE)/place.odb

# the check must catch a broken floorplan: mirror lost and a lane pin moved north
test-check-floorplan: lane-place
	LEVEL=cdr_lane $(OPENROAD) tests/cases/floorplan_broken.tcl > $(LANE)/floorplan_broken.log 2>&1
	@if openroad -python -no_splash -exit scripts/check_floorplan.py cdr_lane $(LANE)/floorplan_broken.odb; then \
	  echo "test-check-floorplan: the broken floorplan passed"; exit 1; fi
	@echo "test-check-floorplan: the broken floorplan was caught"

clean-lane:
	rm -rf $(LANE)/*

clean-top:
	rm -rf $(TOP)/*

# layout pictures, for the run records
lane-image: lane-place
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place $(call stage,cdr_lane,flow/image.tcl,image)

top-image: top-place
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place $(call stage,cdr_top,flow/image.tcl,image)

# The project's own checks on the routed levels, each logged in build/checks
CHECKS = build/checks
PYTHON ?= python3
ODB_PYTHON = openroad -python -no_splash -exit
.PHONY: checks flat-checks slvt-check floorplan-final test-floorplan-final abutment-check fourstate crossbar-equivalence

flat-checks: lane-final top-final
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/flat_run.py --top-db $(TOP)/final.odb --lane-db $(LANE)/final.odb \
	  --top-spef $(TOP)/final.spef --lane-spef $(LANE)/final.spef --out $(CHECKS)/flat --jobs 3

slvt-check: lane-final top-final
	@mkdir -p $(CHECKS)
	$(ODB_PYTHON) scripts/slvt_share.py $(LANE)/final.odb $(TOP)/final.odb --report $(CHECKS)/slvt_share.rpt

# nets without a wire at the top must join a port to its partition's pin by abutment
abutment-check: top-final
	$(ODB_PYTHON) scripts/check_abutment.py $(TOP)/final.odb --self-test

floorplan-final: lane-final top-final
	$(ODB_PYTHON) scripts/check_floorplan.py cdr_lane $(LANE)/final.odb
	$(ODB_PYTHON) scripts/check_floorplan.py cdr_top $(TOP)/final.odb

# the chain walk must stop where a hold delay cell on a chain loses its output
test-floorplan-final: lane-final
	LEVEL=cdr_lane $(OPENROAD) tests/cases/chain_broken.tcl > $(LANE)/chain_broken.log 2>&1
	-@$(ODB_PYTHON) scripts/check_floorplan.py cdr_lane $(LANE)/chain_broken.odb > $(LANE)/chain_broken_check.log 2>&1
	@if grep -q '^FAIL scan chain' $(LANE)/chain_broken_check.log; then \
	  echo "test-floorplan-final: the broken chain was caught"; \
	else echo "test-floorplan-final: the broken chain passed"; exit 1; fi

# scan shift through every chain; the self-test must reject four broken netlists
.PHONY: scan-shift test-scan-shift lane-scan-shift
lane-scan-shift: lane-place
	bash tests/scan/run.sh cdr_lane $(LANE)/place.odb

test-scan-shift: lane-place
	bash tests/scan/run.sh --self-test cdr_lane $(LANE)/place.odb

scan-shift: lane-final top-final
	bash tests/scan/run.sh cdr_lane $(LANE)/final.odb
	bash tests/scan/run.sh cdr_top $(TOP)/final.odb --block $(LANE)/final.v

fourstate:
	bash tests/fourstate/run.sh

crossbar-equivalence:
	bash tests/unit/crossbar/run.sh

# every project check, each run even when another fails
checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/verdicts.txt
	@for check in flat-checks slvt-check floorplan-final test-floorplan-final test-trim-check abutment-check scan-shift fourstate crossbar-equivalence; do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then result=passed; else result=FAILED; fi; \
	  echo "$$check $$result" | tee -a $(CHECKS)/verdicts.txt; \
	done
	@! grep -q FAILED $(CHECKS)/verdicts.txt

# Full sign-off of both levels from the routed databases, then the project's
# checks. Each level's verdict is kept in build/signoff/LEVEL.verdict, and
# the target fails unless every level passes or has only pending items open,
# and every check passes. The partition's run needs only the partition, so
# with make -j 2 it runs beside the top's layout. The top's run waits for
# it, since its levels check reads the partition's verdict on the same GDS
# (run beside it, on c631420, the top's run found none yet and read levels
# as open). SIGNOFF_JOBS sets the
# cores of each run, and SIGNOFF_FLAGS passes more options (--record writes
# the figures to runs/signoff.csv).
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
.PHONY: signoff lane-signoff top-signoff
lane-signoff: lane-gds lane-views
	@mkdir -p build/signoff
	@signoff run signoff/cdr_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cdr_lane \
	  > build/signoff/cdr_lane.log 2>&1; \
	  echo "cdr_lane $$(tail -1 build/signoff/cdr_lane.log)" | tee build/signoff/cdr_lane.verdict

top-signoff: top-gds lane-signoff
	@mkdir -p build/signoff
	@signoff run signoff/cdr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cdr_top \
	  > build/signoff/cdr_top.log 2>&1; \
	  echo "cdr_top $$(tail -1 build/signoff/cdr_top.log)" | tee build/signoff/cdr_top.verdict

signoff: lane-signoff top-signoff
	@cat build/signoff/cdr_lane.verdict build/signoff/cdr_top.verdict > build/signoff/verdicts.txt
	@$(MAKE) --no-print-directory checks; status=$$?; \
	  ! grep -q "FAIL\|ERROR" build/signoff/verdicts.txt && [ $$status -eq 0 ]

# Hand-off views of both levels, each in build/views/LEVEL: GDS, abstract
# LEF, netlist, Liberty and SPEF at each corner, and the SDC of each mode.
# Each view has its own stamp in the level's build folder.
VIEWS = build/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
.PHONY: views views-lane views-top gray-table

# one view of a level, written in a session of its own
handoff = LEVEL=$(1) VIEW=$(2) BUILD_DIR=build/$(1) VIEWS_DIR=$(VIEWS)/$(1) \
  openroad -no_splash -threads 4 -exit flow/handoff_views.tcl > build/$(1)/handoff_$(2).log 2>&1

# The top's timing views read the partition's own view of each corner.
lane_library = $(if $(filter cdr_top,$(1)),$(foreach corner,$(2),$(RELEASE)/cdr_lane_$(corner).lib))
timing_inputs = build/$(1)/final.odb build/$(1)/final.spef flow/handoff_views.tcl flow/libraries.tcl \
  /opt/signoff/sdc.tcl $(call lane_library,$(1),$(2))

# ASAP7 has one set of extraction rules, so the SPEF of every corner is a
# copy of the level's extracted SPEF.
define level_views
@mkdir -p $(VIEWS)/$(1)
@$(STAMP) build/$(1)/handoff_gds.stamp build/$(1)/final.gds -- 'cp build/$(1)/final.gds $(VIEWS)/$(1)/$(1).gds'
@$(STAMP) build/$(1)/handoff_netlist.stamp build/$(1)/final.v -- 'cp build/$(1)/final.v $(VIEWS)/$(1)/$(1).v'
@$(STAMP) build/$(1)/handoff_lef.stamp build/$(1)/final.odb flow/handoff_views.tcl -- '$(call handoff,$(1),lef)'
$(foreach corner,$(VIEW_CORNERS),
@$(STAMP) build/$(1)/handoff_$(corner).stamp $(call timing_inputs,$(1),$(corner)) constraints/$(1)_func.sdc -- \
  '$(call handoff,$(1),$(corner))'
@$(STAMP) build/$(1)/handoff_$(corner)_spef.stamp build/$(1)/final.spef -- \
  'cp build/$(1)/final.spef $(VIEWS)/$(1)/$(1)_$(corner).spef')
$(foreach mode,$(VIEW_MODES),
@$(STAMP) build/$(1)/handoff_$(mode).stamp $(call timing_inputs,$(1),$(VIEW_CORNERS)) constraints/$(1)_$(mode).sdc -- \
  '$(call handoff,$(1),$(mode))')
endef

views: views-lane views-top
	@echo "views: $(VIEWS)/cdr_lane and $(VIEWS)/cdr_top"

views-lane: lane-final lane-gds lane-views
	$(call level_views,cdr_lane)

views-top: top-final top-gds
	$(call level_views,cdr_top)

# Gray pointer table of the routed levels, from a fresh report, so that a
# session that fails leaves no report behind for the table. A pointer over
# its limit still gives a table, whose summary names it.
GRAY = $(CHECKS)/gray
gray-table: lane-final top-final
	@mkdir -p $(GRAY)
	@rm -f $(GRAY)/gray_pointers.rpt
	-$(PYTHON) scripts/flat_run.py gray_pointers --top-db $(TOP)/final.odb --lane-db $(LANE)/final.odb \
	  --top-spef $(TOP)/final.spef --lane-spef $(LANE)/final.spef --out $(GRAY) --jobs 1
	$(PYTHON) scripts/gray_table.py $(GRAY)/gray_pointers.rpt doc/gray_pointers.rst --command "make gray-table"
