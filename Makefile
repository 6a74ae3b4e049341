FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3

# Yosys's threaded passes crash now and then while reading the top's RTL
export YOSYS_MAX_THREADS = 1

# the A1 descriptions are written during the build, and one not written yet lists no files
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"))
LANE_FILES := $(call design_files,designs/bzd_lane.json)
TOP_FILES := $(call design_files,designs/bzd_top.json)

# flow folders
LANE_WORK := $(CURDIR)/build/bzd_lane
TOP_WORK := $(CURDIR)/build/bzd_top
LANE_RESULTS := $(LANE_WORK)/results/asap7/bzd_lane/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/bzd_top/base
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/bzd_top/eco
TOP_CI_RESULTS := $(TOP_WORK)/results/asap7/bzd_top/ci
LANE_PLACED_VIEWS := $(LANE_WORK)/placed_views
TOP_VIEWS := $(CURDIR)/build/views
SIGNOFF_OUT := $(CURDIR)/build/signoff
CORNERS := slow typical fast
RAMS := fakeram7_256x32 fakeram_256x64 fakeregfile_128x64
RAM_LIBS := $(foreach ram,$(RAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so only the command line can add to it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Threads of each stage, fixed so that make -j builds what a serial make builds. make signoff runs about 15 at
# once: the top's flow beside a lane sign-off run and the lane's A1; the top's A1 beside its views, the simulations
# and the XOR; then the top's two sign-off runs in turn beside the layout checks. Sign-off jobs change only how fast
# a run ends, not what it finds.
LANE_THREADS = 4
TOP_THREADS = 8
VIEW_THREADS = 3
ECO_LANE_THREADS = 3
ECO_TOP_THREADS = 8
XOR_THREADS = 3
SIGNOFF_JOBS_LANE = 4
SIGNOFF_JOBS_TOP = 6
SIGNOFF_JOBS_TOP_A1 = 10

# The flow builds exactly the RTL that the design descriptions list. Its own steps run one at a time (-j1) also
# under make -j, and a NUM_CORES that a stage gives after this one wins.
ORFS_MAKE = make
ORFS = $(ORFS_MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS_LANE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bzd_lane/config.mk WORK_HOME=$(LANE_WORK) \
  LANE_RTL="$(addprefix $(CURDIR)/,$(LANE_FILES))"
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bzd_top/config.mk WORK_HOME=$(TOP_WORK) \
  TOP_RTL="$(addprefix $(CURDIR)/,$(TOP_FILES))"

SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF = signoff run
# make signoff is a whole run of each configuration, so its sign-off runs write their figures to runs/signoff.csv
SIGNOFF_RECORD = --record

# revision A1, as patches on a copy of the A0 sources
include eco/eco.mk

# hand-off views and reports of both revisions
include handoff.mk

.PHONY: test lane top top-eco top-final-eco views signoff release bumps model cases clean
.PHONY: ci-bench-lane ci-bench-top ci-four-state ci-lane-place ci-early ci-floorplan lane-views scan-shift four-state layout-checks

# continuous integration
test: ci-bench-lane ci-bench-top ci-four-state ci-lane-place ci-early ci-floorplan

ci-bench-lane:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) signoff/bzd_lane.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_lane

ci-bench-top:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) signoff/bzd_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_top

ci-lane-place:
	$(ORFS_LANE) 3_3_place_gp

# CI takes no lane to GDS, so the top is judged against views of the placed lane, in folders of their own. Its
# synthesis leaves out the lane's views and makes the lane a black box, so the top's configuration synthesizes it
# flat and keeps only the memories' views, which the lane's body still needs when it is elaborated.
ci-early: ci-lane-place
	$(SIGNOFF) -j $(SIGNOFF_JOBS) signoff/bzd_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb \
	  --out $(SIGNOFF_OUT)/ci_lane_early
	$(MAKE) lane-views VIEW_STAGE=3_3_place_gp LANE_VIEW_DIR=$(LANE_PLACED_VIEWS)
	$(ORFS_TOP) FLOW_VARIANT=ci LANE_LEF= LANE_SLOW_LIB= LANE_FAST_LIB= SYNTH_BLACKBOXES=bzd_lane \
	  $(TOP_CI_RESULTS)/1_2_yosys.v
	$(SIGNOFF) -j $(SIGNOFF_JOBS) signoff/bzd_top.toml --early $(TOP_CI_RESULTS)/1_2_yosys.v \
	  -D lane_views=$(LANE_PLACED_VIEWS) --out $(SIGNOFF_OUT)/ci_top_early

ci-floorplan: ci-lane-place
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb

# levels to GDS
# After the flow, a routed VIA12 too near a cut that a cell pin holds itself is slid clear of it
# (flow/common/v1_clear.py), the DEF and GDS are written again, and the own check reads the whole GDS.
define lane_flow
$(ORFS_LANE) NUM_CORES=$(LANE_THREADS) finish && \
V1_ODB=$(LANE_RESULTS)/6_final.odb V1_DEF=$(LANE_RESULTS)/6_final.def V1_OUT=$(LANE_RESULTS)/6_final.odb \
  openroad -python -exit -no_splash flow/common/v1_clear.py && \
V1_OUT=$(LANE_RESULTS)/6_final.odb V1_DEF_OUT=$(LANE_RESULTS)/6_final.def SCRIPTS_DIR=$(FLOW_HOME)/scripts \
  openroad -exit -no_splash flow/common/v1_write_def.tcl && \
$(ORFS_LANE) NUM_CORES=$(LANE_THREADS) do-gds && \
$(PYTHON_EXE) scripts/v1_cut_check.py $(LANE_RESULTS)/6_final.gds
endef

lane:
	$(lane_flow)
	$(lane_views)

# the top's flow and sign-off read the lane's views beside its results
LANE_VIEW_DIR ?= $(LANE_RESULTS)
define lane_views
for corner in $(CORNERS); do \
  $(ORFS_LANE) NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/constraints/bzd_lane_func.sdc VIEW_DIR=$(LANE_VIEW_DIR) \
    VIEW_TYPICAL_MACROS="$(RAM_LIBS)" || exit 1; \
done
endef

lane-views:
	$(lane_views)

# With a repair round to come, the flow stops at its final report: the round writes the GDS of its own layout, and
# the flow's would only be replaced (about 17 minutes of the GDS merge saved).
top_flow = $(ORFS_TOP) NUM_CORES=$(TOP_THREADS) $(if $(filter 0,$(TOP_REPAIR_ROUNDS)),finish,$(TOP_RESULTS)/6_final.v \
  $(TOP_RESULTS)/6_final.sdc)

top: lane
	$(top_flow)
	$(top_repair_rounds)

# the final ECO stage alone, on the current final layout
top-final-eco:
	$(top_final_eco)

# Repair on the routed top with the layout's own extraction (flow/common/route_eco.tcl), then a new global route and
# the flow's own detailed routing and final steps on the repaired netlist, as FLOW_VARIANT eco. Its final files then
# replace the flow's in the top's results, where sign-off, the views and the own checks read them, so each run of
# this target is one more round on the current final layout. make top runs TOP_REPAIR_ROUNDS rounds. On top_r13 the
# first round left -6.3 ps, the second -40.6 ps on one routed select net and the third +8.5 ps.
TOP_REPAIR_ROUNDS = 1
TOP_ECO_STEPS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
  do-6_report do-gds
TOP_FINAL_FILES = odb gds v spef sdc def
define top_repair
mkdir -p $(TOP_ECO_RESULTS) && \
for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_RESULTS)/ || exit 1; done && \
for suffix in odb sdc spef def; do cp $(TOP_RESULTS)/6_final.$$suffix $(TOP_ECO_RESULTS)/eco_in.$$suffix || exit 1; done && \
$(ORFS_TOP) NUM_CORES=$(TOP_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl \
  RUN_LOG_NAME_STEM=5_0_eco && \
$(ORFS_TOP) NUM_CORES=$(TOP_THREADS) FLOW_VARIANT=eco $(TOP_ECO_STEPS) && \
for suffix in $(TOP_FINAL_FILES); do cp $(TOP_ECO_RESULTS)/6_final.$$suffix $(TOP_RESULTS)/ || exit 1; done
endef

# The final ECO stage on the repaired layout: a trunk net that the repair round's route left open drawn again from
# the repair round's input, the trunk's M6 and M7 wires at the default width
# (flow/bzd_top/trunk_taper.py, since the router spaces other nets from its wide wires as from narrow ones), the last
# far slew misses and hold misses mended by new cells routed among the kept wires, with the tapered trunk held as
# fixed wiring (flow/common/route_fix_eco.tcl, hold_trunk.py, route_fix_route.tcl and route_fix_finish.tcl), the layout extracted again,
# the last near slew misses mended by Vt swaps that keep every wire (flow/common/slew_vt_eco.tcl), and the GDS
# written again.
define top_final_eco
mkdir -p $(TOP_ECO_RESULTS) && \
for suffix in odb sdc spef def v; do cp $(TOP_RESULTS)/6_final.$$suffix $(TOP_ECO_RESULTS)/6_final.$$suffix || exit 1; done && \
TAPER_ODB=$(TOP_ECO_RESULTS)/6_final.odb TAPER_DEF=$(TOP_ECO_RESULTS)/6_final.def TAPER_OUT=$(TOP_ECO_RESULTS)/6_final.odb \
  TAPER_REFERENCE_DEF=$(TOP_ECO_RESULTS)/eco_in.def \
  openroad -python -exit -no_splash flow/bzd_top/trunk_taper.py > $(TOP_WORK)/trunk_taper.log 2>&1; status=$$?; \
cat $(TOP_WORK)/trunk_taper.log; [ $$status -eq 0 ] && grep -q "^trunk taper: [0-9]* nets" $(TOP_WORK)/trunk_taper.log && \
( $(ORFS_TOP) NUM_CORES=$(TOP_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/route_fix_eco.tcl \
    RUN_LOG_NAME_STEM=6_8_fix_eco && \
  HOLD_MODE=hold HOLD_ODB=$(TOP_ECO_RESULTS)/6_8_fix_grt.odb HOLD_OUT=$(TOP_ECO_RESULTS)/6_8_fix_held.odb \
    openroad -python -exit -no_splash flow/common/hold_trunk.py && \
  $(ORFS_TOP) NUM_CORES=$(TOP_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/route_fix_route.tcl \
    RUN_LOG_NAME_STEM=6_8_fix_route && \
  HOLD_MODE=restore HOLD_ODB=$(TOP_ECO_RESULTS)/6_8_fix_routed.odb HOLD_OUT=$(TOP_ECO_RESULTS)/6_8_fix_restored.odb \
    HOLD_DEF=$(TOP_ECO_RESULTS)/6_8_fix_grt.def openroad -python -exit -no_splash flow/common/hold_trunk.py && \
  $(ORFS_TOP) NUM_CORES=$(TOP_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/route_fix_finish.tcl \
    RUN_LOG_NAME_STEM=6_8_fix_finish ) > $(TOP_WORK)/fix_eco.log 2>&1; status=$$?; \
cat $(TOP_WORK)/fix_eco.log; [ $$status -eq 0 ] && grep -q "^fix eco: written" $(TOP_WORK)/fix_eco.log && \
$(ORFS_TOP) NUM_CORES=$(TOP_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/extract_final.tcl \
  RUN_LOG_NAME_STEM=6_9_extract && \
$(ORFS_TOP) NUM_CORES=$(TOP_THREADS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/slew_vt_eco.tcl \
  RUN_LOG_NAME_STEM=6_9_final_eco ECO_VT_WRITE=1 > $(TOP_WORK)/final_eco.log 2>&1; status=$$?; \
cat $(TOP_WORK)/final_eco.log; [ $$status -eq 0 ] && grep -q "^vt eco: [0-9]* drivers swapped" $(TOP_WORK)/final_eco.log && \
$(ORFS_TOP) NUM_CORES=$(TOP_THREADS) FLOW_VARIANT=eco do-gds && \
for suffix in odb gds v def spef; do cp $(TOP_ECO_RESULTS)/6_final.$$suffix $(TOP_RESULTS)/ || exit 1; done
endef

define top_repair_rounds
for round in $$(seq $(TOP_REPAIR_ROUNDS)); do \
  ( $(top_repair) ) || exit 1; \
done && \
( $(top_final_eco) )
endef

top-eco:
	$(top_repair)

# hand-off views of the top
define top_views
mkdir -p $(TOP_VIEWS) && \
for corner in $(CORNERS); do \
  $(ORFS_TOP) NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/constraints/bzd_top_func.sdc VIEW_DIR=$(TOP_VIEWS) \
    VIEW_TYPICAL_MACROS=$(LANE_RESULTS)/bzd_lane_typical.lib || exit 1; \
done && \
$(ORFS_TOP) NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_shift \
  VIEW_CORNER=slow VIEW_MODE=shift VIEW_SDC=$(CURDIR)/constraints/bzd_top_shift.sdc VIEW_DIR=$(TOP_VIEWS) && \
cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/bzd_top.gds && \
cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/bzd_top.v && \
cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/bzd_top.spef
endef

views: top
	$(top_views)

# feed points of the top's bumps for sign-off's drop analysis, from the top's floorplan
bumps:
	$(ORFS_TOP) NUM_CORES=$(TOP_THREADS) $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/bump_sources.tcl RUN_LOG_NAME_STEM=bumps \
	  BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=$(CURDIR)/signoff/bzd_top_bumps.toml

# the project's own simulations: the scan shift through every chain of the final netlists, and the four-state reset
# check, whose RTL runs (with a deliberately broken run each) join CI
define scan_shift
$(PYTHON) tests/scan_shift/scan_shift.py --top bzd_lane && \
$(PYTHON) tests/scan_shift/scan_shift.py --top bzd_lane --negative && \
$(PYTHON) tests/scan_shift/scan_shift.py --top bzd_top
endef

scan-shift:
	$(scan_shift)

define four_state_rtl
$(PYTHON) tests/four_state/four_state.py --top bzd_lane --view rtl && \
$(PYTHON) tests/four_state/four_state.py --top bzd_top --view rtl && \
$(PYTHON) tests/four_state/four_state.py --top bzd_lane --view rtl --negative && \
$(PYTHON) tests/four_state/four_state.py --top bzd_top --view rtl --negative && \
$(PYTHON) tests/four_state/exact_capture_test.py && \
$(PYTHON) tests/four_state/exact_capture_test.py --negative
endef

ci-four-state:
	$(four_state_rtl)

define four_state_netlist
$(PYTHON) tests/four_state/four_state.py --top bzd_lane --view netlist && \
$(PYTHON) tests/four_state/four_state.py --top bzd_lane --view netlist --negative && \
$(PYTHON) tests/four_state/four_state.py --top bzd_lane --view netlist --negative-cone && \
$(PYTHON) tests/four_state/four_state.py --top bzd_top --view netlist
endef

four-state: ci-four-state
	$(four_state_netlist)

# the project's own layout measurements on the final databases, and flat across the hierarchy from each level's
# sign-off netlist and parasitics; check_negative.sh shows each of them failing on a bad input
LANE_FINAL := $(LANE_RESULTS)/6_final.odb
TOP_FINAL := $(TOP_RESULTS)/6_final.odb
FLAT_NETLISTS = CHECK_LANE_NETLIST=$(SIGNOFF_OUT)/bzd_lane/layout/final.v CHECK_TOP_NETLIST=$(SIGNOFF_OUT)/bzd_top/layout/final.v

define layout_checks
status=0; \
for database in $(LANE_FINAL) $(TOP_FINAL); do for check in check_slvt check_area check_spares; do \
  CHECK_ODB=$$database openroad -exit -no_init scripts/$$check.tcl || status=1; done; done; \
for corner in SS FF; do \
  spef="CHECK_LANE_SPEF=$(SIGNOFF_OUT)/bzd_lane/parasitics/$$corner.spef CHECK_TOP_SPEF=$(SIGNOFF_OUT)/bzd_top/parasitics/$$corner.spef"; \
  for scope in top lane; do \
    env $(FLAT_NETLISTS) $$spef CHECK_CORNER=$$corner CHECK_SCOPE=$$scope sta -exit -no_init scripts/clock_tree.tcl || status=1; \
  done; \
  for mode in func shift; do \
    env $(FLAT_NETLISTS) $$spef CHECK_CORNER=$$corner CHECK_SCOPE=top CHECK_MODE=$$mode \
      sta -exit -no_init scripts/flat_timing.tcl || status=1; \
  done; \
done; \
$(PYTHON) scripts/trunk_nets.py --def $(TOP_RESULTS)/6_final.def --spef $(SIGNOFF_OUT)/bzd_top/parasitics/SS.spef \
  || status=1; \
scripts/check_negative.sh || status=1; \
exit $$status
endef

layout-checks:
	$(layout_checks)

model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Sign-off from a clean build: A0 of both levels, A1 made on each, the sign-off command on all four, the layer XOR
# and the own checks, each stage as soon as what it reads is built. Run it with make -j8 signoff. Each stage writes
# its exit status to its stamp and its output to build/stamps/NAME.log, and its start and end to
# build/signoff_times.log. A stage after a failed build is skipped, and the target fails at the end if any stage
# failed or was skipped.
STAMPS = build/stamps
SIGNOFF_TIMES = build/signoff_times.log
BUILD_STAMPS = $(addprefix $(STAMPS)/,lane-flow lane-views top-flow top-repair a1-sources a1-lane a1-top-synth a1-top)
SIGNOFF_STAGES = lane-flow lane-views lane-floorplan lane-signoff ci-four-state a1-sources a1-lane lane-a1-signoff \
  top-flow top-repair top-views top-signoff scan-shift four-state a1-top-synth a1-top top-a1-signoff a1-xor \
  layout-checks

# a stage of make signoff: (name, commands)
define stage
@failed=""; \
for stamp in $(filter $(BUILD_STAMPS),$^); do [ "$$(cat $$stamp)" = "exit 0" ] || failed="$$failed $${stamp##*/}"; done; \
begin=$$(date +%s); \
echo "$$(date -u '+%F %T') start $(1)" | tee -a $(SIGNOFF_TIMES); \
if [ -n "$$failed" ]; then result="skipped after$$failed"; \
else ( $(2) ) > $(STAMPS)/$(1).log 2>&1; result="exit $$?"; fi; \
seconds=$$(( $$(date +%s) - begin )); \
echo "$$(date -u '+%F %T') end   $(1) after $$((seconds / 60)) min $$((seconds % 60)) s, $$result" | tee -a $(SIGNOFF_TIMES); \
echo "$$result" > $@
endef

$(STAMPS)/start: clean
	mkdir -p $(STAMPS)
	@echo "$$(date -u '+%F %T') start make signoff on $$(git rev-parse --short HEAD 2>/dev/null)," \
	  "threads: lane $(LANE_THREADS), top $(TOP_THREADS), views $(VIEW_THREADS), eco $(ECO_LANE_THREADS) and $(ECO_TOP_THREADS)," \
	  "xor $(XOR_THREADS), sign-off $(SIGNOFF_JOBS_LANE), $(SIGNOFF_JOBS_TOP) and $(SIGNOFF_JOBS_TOP_A1);" \
	  "top repair rounds: $(TOP_REPAIR_ROUNDS)" \
	  | tee -a $(SIGNOFF_TIMES)
	date +%s > $@

# lane
$(STAMPS)/lane-flow: $(STAMPS)/start
	$(call stage,lane-flow,$(lane_flow))

$(STAMPS)/lane-views: $(STAMPS)/lane-flow
	$(call stage,lane-views,$(lane_views))

$(STAMPS)/lane-floorplan: $(STAMPS)/lane-flow
	$(call stage,lane-floorplan,$(ORFS_LANE) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=floorplan_check CHECK_ODB=$(LANE_FINAL))

$(STAMPS)/lane-signoff: $(STAMPS)/lane-flow
	$(call stage,lane-signoff,$(SIGNOFF) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS_LANE) signoff/bzd_lane.toml)

$(STAMPS)/ci-four-state: $(STAMPS)/start
	$(call stage,ci-four-state,$(four_state_rtl))

# lane A1
$(STAMPS)/a1-sources: $(STAMPS)/start
	$(call stage,a1-sources,$(a1_sources))

$(STAMPS)/a1-lane: $(STAMPS)/lane-flow $(STAMPS)/a1-sources
	$(call stage,a1-lane,$(a1_lane))

# The two lane sign-off runs take turns, since together beside the top's flow and the lane's A1 they would need
# 19 threads and up to about 48 GB.
$(STAMPS)/lane-a1-signoff: $(STAMPS)/a1-lane $(STAMPS)/lane-signoff
	$(call stage,lane-a1-signoff,$(SIGNOFF) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS_LANE) signoff/bzd_lane_a1.toml -D a1=$(A1_DIR))

# The top's flow starts after the floorplan check too, so that its eight threads join at most seven others.
$(STAMPS)/top-flow: $(STAMPS)/lane-views $(STAMPS)/lane-floorplan
	$(call stage,top-flow,$(top_flow))

$(STAMPS)/top-repair: $(STAMPS)/top-flow
	$(call stage,top-repair,$(top_repair_rounds))

# Memory sets the order at the top. A sign-off run of the top holds about 34 GB in its first minutes (the command
# itself about 9 GB, two Yosys sessions of about 8 GB each and a timing session) and 11 to 14 GB after them; the A1
# routing session of the top peaks at 12.9 GB. In make signoff at commit 01004a7 the A1 routing session, started
# beside the top's sign-off run, was killed for memory. So the top's sign-off run starts once A0 is repaired, A1 of
# the top starts A1_TOP_DELAY seconds later, past that run's first minutes, the two sign-off runs of the top take
# turns, and the views, the simulations and the XOR (each under 1 GB) run beside them.
A1_TOP_DELAY = 900
$(STAMPS)/top-views: $(STAMPS)/top-repair
	$(call stage,top-views,$(top_views))

$(STAMPS)/scan-shift: $(STAMPS)/top-repair
	$(call stage,scan-shift,$(scan_shift))

$(STAMPS)/four-state: $(STAMPS)/top-repair $(STAMPS)/ci-four-state
	$(call stage,four-state,$(four_state_netlist))

# A1 of the top is synthesized as soon as the lane's A1 views are written, and made on A0 once A0 is repaired.
$(STAMPS)/a1-top-synth: $(STAMPS)/a1-lane
	$(call stage,a1-top-synth,$(a1_top_synth))

$(STAMPS)/a1-top: $(STAMPS)/top-repair $(STAMPS)/a1-top-synth
	$(call stage,a1-top,sleep $(A1_TOP_DELAY) && ( $(a1_top_layout) ))

# The top's sign-off looks for the lane's own run by the lane's GDS (levels, and DRC inside the lane), so it waits
# for the lane's run of the same revision.
$(STAMPS)/top-signoff: $(STAMPS)/top-repair $(STAMPS)/lane-signoff
	$(call stage,top-signoff,$(SIGNOFF) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS_TOP) signoff/bzd_top.toml)

# The last stage of the longest chain, with the top's sign-off finished, takes more jobs.
$(STAMPS)/top-a1-signoff: $(STAMPS)/a1-top $(STAMPS)/lane-a1-signoff $(STAMPS)/top-signoff
	$(call stage,top-a1-signoff,$(SIGNOFF) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS_TOP_A1) signoff/bzd_top_a1.toml -D a1=$(A1_DIR))

$(STAMPS)/a1-xor: $(STAMPS)/a1-lane $(STAMPS)/a1-top
	$(call stage,a1-xor,$(a1_xor))

$(STAMPS)/layout-checks: $(STAMPS)/top-repair $(STAMPS)/lane-signoff $(STAMPS)/top-signoff $(STAMPS)/a1-xor
	$(call stage,layout-checks,$(layout_checks))

signoff: $(addprefix $(STAMPS)/,$(SIGNOFF_STAGES))
	@failed=""; \
	for stage in $(SIGNOFF_STAGES); do [ "$$(cat $(STAMPS)/$$stage)" = "exit 0" ] || failed="$$failed $$stage"; done; \
	seconds=$$(( $$(date +%s) - $$(cat $(STAMPS)/start) )); \
	echo "$$(date -u '+%F %T') end   make signoff after $$((seconds / 3600)) h $$((seconds / 60 % 60)) min," \
	  "$${failed:+failed:}$${failed:-every stage exited 0}" | tee -a $(SIGNOFF_TIMES); \
	[ -z "$$failed" ]

# the release bars on the four sign-off runs of make signoff, which fail on any open item
release:
	status=0; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --release signoff/bzd_lane.toml --out $(SIGNOFF_OUT)/release_bzd_lane || status=1; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --release signoff/bzd_top.toml --out $(SIGNOFF_OUT)/release_bzd_top || status=1; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --release signoff/bzd_lane_a1.toml -D a1=$(A1_DIR) --out $(SIGNOFF_OUT)/release_bzd_lane_a1 || status=1; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --release signoff/bzd_top_a1.toml -D a1=$(A1_DIR) --out $(SIGNOFF_OUT)/release_bzd_top_a1 || status=1; \
	exit $$status

clean:
	rm -rf $(LANE_WORK) $(TOP_WORK) $(TOP_VIEWS) $(SIGNOFF_OUT) $(A1_DIR) $(STAMPS)
