FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3

# Yosys's threaded passes crash now and then while reading the top's RTL
export YOSYS_MAX_THREADS = 1

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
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

# the flow builds exactly the RTL that the design descriptions list
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS_LANE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bzd_lane/config.mk WORK_HOME=$(LANE_WORK) \
  LANE_RTL="$(addprefix $(CURDIR)/,$(LANE_FILES))"
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bzd_top/config.mk WORK_HOME=$(TOP_WORK) \
  TOP_RTL="$(addprefix $(CURDIR)/,$(TOP_FILES))"

SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF = signoff run -j $(SIGNOFF_JOBS)

# revision A1, as patches on a copy of the A0 sources
include eco/eco.mk

# hand-off views and reports of both revisions
include handoff.mk

.PHONY: test lane top top-eco views signoff release bumps model cases clean
.PHONY: ci-bench-lane ci-bench-top ci-four-state ci-lane-place ci-early ci-floorplan lane-views scan-shift four-state layout-checks

# continuous integration
test: ci-bench-lane ci-bench-top ci-four-state ci-lane-place ci-early ci-floorplan

ci-bench-lane:
	$(SIGNOFF) signoff/bzd_lane.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_lane

ci-bench-top:
	$(SIGNOFF) signoff/bzd_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_top

ci-lane-place:
	$(ORFS_LANE) 3_3_place_gp

# CI takes no lane to GDS, so the top is judged against views of the placed lane, in folders of their own. Its
# synthesis leaves out the lane's views and makes the lane a black box, so the top's configuration synthesizes it
# flat and keeps only the memories' views, which the lane's body still needs when it is elaborated.
ci-early: ci-lane-place
	$(SIGNOFF) signoff/bzd_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/ci_lane_early
	$(MAKE) lane-views VIEW_STAGE=3_3_place_gp LANE_VIEW_DIR=$(LANE_PLACED_VIEWS)
	$(ORFS_TOP) FLOW_VARIANT=ci LANE_LEF= LANE_SLOW_LIB= LANE_FAST_LIB= SYNTH_BLACKBOXES=bzd_lane \
	  $(TOP_CI_RESULTS)/1_2_yosys.v
	$(SIGNOFF) signoff/bzd_top.toml --early $(TOP_CI_RESULTS)/1_2_yosys.v -D lane_views=$(LANE_PLACED_VIEWS) \
	  --out $(SIGNOFF_OUT)/ci_top_early

ci-floorplan: ci-lane-place
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb

# levels to GDS
lane:
	$(ORFS_LANE) finish
	$(MAKE) lane-views

# the top's flow and sign-off read the lane's views beside its results
LANE_VIEW_DIR ?= $(LANE_RESULTS)
lane-views:
	for corner in $(CORNERS); do \
	  $(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/constraints/bzd_lane_func.sdc VIEW_DIR=$(LANE_VIEW_DIR) \
	    VIEW_TYPICAL_MACROS="$(RAM_LIBS)" || exit 1; \
	done

top: lane
	$(ORFS_TOP) finish
	$(MAKE) top-eco
	$(MAKE) top-eco
	$(MAKE) top-eco

# Repair on the routed top with the layout's own extraction (flow/common/route_eco.tcl), then a new global route and
# the flow's own detailed routing and final steps on the repaired netlist, as FLOW_VARIANT eco. Its final files then
# replace the flow's in the top's results, where sign-off, the views and the own checks read them, so each run of
# this target is one more round on the current final layout. The top takes three rounds: the first balances the
# register groups on the routed clock, and the others repair what the new routing after each round moved (top_r13:
# -6.3 ps after the first, -40.6 ps after the second on one routed select net, +8.5 ps after the third).
TOP_ECO_STEPS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
  do-6_report do-gds
TOP_FINAL_FILES = odb gds v spef sdc def
top-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	for file in 1_2_yosys.v 1_synth.sdc; do cp $(TOP_RESULTS)/$$file $(TOP_ECO_RESULTS)/ || exit 1; done
	for suffix in odb sdc spef; do cp $(TOP_RESULTS)/6_final.$$suffix $(TOP_ECO_RESULTS)/eco_in.$$suffix || exit 1; done
	$(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_0_eco
	$(ORFS_TOP) FLOW_VARIANT=eco $(TOP_ECO_STEPS)
	for suffix in $(TOP_FINAL_FILES); do cp $(TOP_ECO_RESULTS)/6_final.$$suffix $(TOP_RESULTS)/ || exit 1; done

# hand-off views of the top
views: top
	mkdir -p $(TOP_VIEWS)
	for corner in $(CORNERS); do \
	  $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/constraints/bzd_top_func.sdc VIEW_DIR=$(TOP_VIEWS) \
	    VIEW_TYPICAL_MACROS=$(LANE_RESULTS)/bzd_lane_typical.lib || exit 1; \
	done
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_shift \
	  VIEW_CORNER=slow VIEW_MODE=shift VIEW_SDC=$(CURDIR)/constraints/bzd_top_shift.sdc VIEW_DIR=$(TOP_VIEWS)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/bzd_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/bzd_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/bzd_top.spef

# Sign-off from a clean build: A0 of both levels, then A1 made on them, the lane first since the top reads its views.
# Every check runs, and any failure fails, a failed A1 build too.
signoff: clean
	$(MAKE) views
	status=0; \
	$(MAKE) a1-lane || status=1; \
	$(MAKE) a1-top || status=1; \
	$(SIGNOFF) signoff/bzd_lane.toml || status=1; \
	$(SIGNOFF) signoff/bzd_top.toml || status=1; \
	$(SIGNOFF) signoff/bzd_lane_a1.toml -D a1=$(A1_DIR) || status=1; \
	$(SIGNOFF) signoff/bzd_top_a1.toml -D a1=$(A1_DIR) || status=1; \
	$(MAKE) a1-xor || status=1; \
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(LANE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) four-state || status=1; \
	exit $$status

# feed points of the top's bumps for sign-off's drop analysis, from the top's floorplan
bumps:
	$(ORFS_TOP) $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/bump_sources.tcl RUN_LOG_NAME_STEM=bumps \
	  BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=$(CURDIR)/signoff/bzd_top_bumps.toml

# the project's own simulations: the scan shift through every chain of the final netlists, and the four-state reset
# check, whose RTL runs (with a deliberately broken run each) join CI
scan-shift:
	$(PYTHON) tests/scan_shift/scan_shift.py --top bzd_lane
	$(PYTHON) tests/scan_shift/scan_shift.py --top bzd_lane --negative
	$(PYTHON) tests/scan_shift/scan_shift.py --top bzd_top

ci-four-state:
	$(PYTHON) tests/four_state/four_state.py --top bzd_lane --view rtl
	$(PYTHON) tests/four_state/four_state.py --top bzd_top --view rtl
	$(PYTHON) tests/four_state/four_state.py --top bzd_lane --view rtl --negative
	$(PYTHON) tests/four_state/four_state.py --top bzd_top --view rtl --negative
	$(PYTHON) tests/four_state/exact_capture_test.py
	$(PYTHON) tests/four_state/exact_capture_test.py --negative

four-state: ci-four-state
	$(PYTHON) tests/four_state/four_state.py --top bzd_lane --view netlist
	$(PYTHON) tests/four_state/four_state.py --top bzd_lane --view netlist --negative
	$(PYTHON) tests/four_state/four_state.py --top bzd_lane --view netlist --negative-cone
	$(PYTHON) tests/four_state/four_state.py --top bzd_top --view netlist

# the project's own layout measurements on the final databases, and flat across the hierarchy from each level's
# sign-off netlist and parasitics; check_negative.sh shows each of them failing on a bad input
LANE_FINAL := $(LANE_RESULTS)/6_final.odb
TOP_FINAL := $(TOP_RESULTS)/6_final.odb
FLAT_NETLISTS = CHECK_LANE_NETLIST=$(SIGNOFF_OUT)/bzd_lane/layout/final.v CHECK_TOP_NETLIST=$(SIGNOFF_OUT)/bzd_top/layout/final.v

layout-checks:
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
	scripts/check_negative.sh || status=1; \
	exit $$status

model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py

# the release bars on the four sign-off runs of make signoff, which fail on any open item
release:
	status=0; \
	$(SIGNOFF) --release signoff/bzd_lane.toml --out $(SIGNOFF_OUT)/release_bzd_lane || status=1; \
	$(SIGNOFF) --release signoff/bzd_top.toml --out $(SIGNOFF_OUT)/release_bzd_top || status=1; \
	$(SIGNOFF) --release signoff/bzd_lane_a1.toml -D a1=$(A1_DIR) --out $(SIGNOFF_OUT)/release_bzd_lane_a1 || status=1; \
	$(SIGNOFF) --release signoff/bzd_top_a1.toml -D a1=$(A1_DIR) --out $(SIGNOFF_OUT)/release_bzd_top_a1 || status=1; \
	exit $$status

clean:
	rm -rf $(LANE_WORK) $(TOP_WORK) $(TOP_VIEWS) $(SIGNOFF_OUT) $(A1_DIR)
