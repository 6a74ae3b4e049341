# revision A1: the A0 sources stay as they are, and the patches below apply to a copy of them
PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff run
SIGNOFF_JOBS ?= 3
SIGNOFF_OUT ?= $(CURDIR)/build/signoff

A1_DIR ?= build/a1
A1_PATCHES := eco/a1_rtl.patch eco/a1_tb.patch eco/a1_constraints.patch
A1_TOOLS := eco/a1_design.py
A1_SOURCES := $(shell find rtl tb constraints designs -type f)
A1_STAMP := $(A1_DIR)/sources.stamp

.PHONY: a1-sources a1-bench a1-xor a1-xor-negative

a1-sources: $(A1_STAMP)

# The design descriptions are written with their RTL, bench and constraint paths moved into the copy. The A1 cases
# stay in eco/cases, where the benches read them from the project's root.
define a1_sources
rm -rf $(A1_DIR)/rtl $(A1_DIR)/tb $(A1_DIR)/constraints $(A1_DIR)/designs && \
mkdir -p $(A1_DIR)/designs && \
cp -r rtl tb constraints $(A1_DIR)/ && \
for patch in $(A1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(A1_DIR) < $$patch || exit 1; done && \
$(PYTHON) eco/a1_design.py designs/bzd_lane.json $(A1_DIR)/designs/bzd_lane.json --copy $(A1_DIR) && \
$(PYTHON) eco/a1_design.py designs/bzd_top.json $(A1_DIR)/designs/bzd_top.json --copy $(A1_DIR) && \
touch $(A1_STAMP)
endef

$(A1_STAMP): $(A1_PATCHES) $(A1_TOOLS) $(A1_SOURCES)
	$(a1_sources)

# the A1 benches on the patched RTL, each level through its own configuration
a1-bench: $(A1_STAMP)
	status=0; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) signoff/bzd_lane_a1.toml --only lock,design,bench -D a1=$(A1_DIR) --out $(SIGNOFF_OUT)/a1_bench_lane || status=1; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) signoff/bzd_top_a1.toml --only lock,design,bench -D a1=$(A1_DIR) --out $(SIGNOFF_OUT)/a1_bench_top || status=1; \
	exit $$status

# every layer below V1 of the A1 GDS against A0, and the XOR seen to fail on a copy of A0 with one cell moved
A0_LANE_GDS ?= build/bzd_lane/results/asap7/bzd_lane/base/6_final.gds
A0_TOP_GDS ?= build/bzd_top/results/asap7/bzd_top/base/6_final.gds

define a1_xor
status=0; \
$(PYTHON_EXE) scripts/gds_xor.py --threads $(XOR_THREADS) $(A0_LANE_GDS) $(A1_DIR)/bzd_lane/6_final.gds || status=1; \
$(PYTHON_EXE) scripts/gds_xor.py --threads $(XOR_THREADS) $(A0_TOP_GDS) $(A1_DIR)/bzd_top/6_final.gds || status=1; \
exit $$status
endef

a1-xor:
	$(a1_xor)

a1-xor-negative:
	mkdir -p $(A1_DIR)/xor
	$(PYTHON_EXE) scripts/gds_xor.py --negative $(A0_LANE_GDS) --work $(A1_DIR)/xor

# The A1 layouts are made on the A0 databases. Each level's patched RTL is synthesized with its own flow
# configuration, spare_patch.py compares that netlist with the A0 layout's and maps what differs onto free spare cells
# of A0, and eco_route.tcl wires them and routes the touched nets alone, which keeps every other wire and every VIA12
# of A0. The flow's final report and GDS steps then run on the result as FLOW_VARIANT a1. The top reads the A1 lane's
# views, so a1-lane comes first.
A1_WORK ?= $(A1_DIR)/flow
A1_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*)
A1_LANE_RESULTS = $(abspath $(A1_WORK))/bzd_lane/results/asap7/bzd_lane/a1
A1_TOP_RESULTS = $(abspath $(A1_WORK))/bzd_top/results/asap7/bzd_top/a1
A1_LANE_FILES = $(call design_files,$(A1_DIR)/designs/bzd_lane.json)
A1_TOP_FILES = $(call design_files,$(A1_DIR)/designs/bzd_top.json)
A1_LANE_BASE ?= $(LANE_RESULTS)
A1_TOP_BASE ?= $(TOP_RESULTS)
A1_LANE_VIEWS = $(abspath $(A1_DIR))/bzd_lane

ORFS_A1_LANE = $(ORFS) NUM_CORES=$(ECO_LANE_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/bzd_lane/config.mk \
  WORK_HOME=$(abspath $(A1_WORK))/bzd_lane FLOW_VARIANT=a1 LANE_RTL="$(addprefix $(CURDIR)/,$(A1_LANE_FILES))" \
  FUNC_SDC=$(CURDIR)/$(A1_DIR)/constraints/bzd_lane_func.sdc
ORFS_A1_TOP = $(ORFS) NUM_CORES=$(ECO_TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/bzd_top/config.mk \
  WORK_HOME=$(abspath $(A1_WORK))/bzd_top FLOW_VARIANT=a1 TOP_RTL="$(addprefix $(CURDIR)/,$(A1_TOP_FILES))" \
  FUNC_SDC=$(CURDIR)/$(A1_DIR)/constraints/bzd_top_func.sdc \
  LANE_LEF=$(A1_LANE_VIEWS)/bzd_lane.lef LANE_SLOW_LIB=$(A1_LANE_VIEWS)/bzd_lane_slow.lib \
  LANE_FAST_LIB=$(A1_LANE_VIEWS)/bzd_lane_fast.lib LANE_GDS=$(A1_LANE_VIEWS)/6_final.gds

.PHONY: a1-lane a1-lane-synth a1-lane-patch a1-lane-views a1-top a1-top-synth a1-top-plan a1-top-patch a1-top-timing

# a netlist flattened with its registers' names, as JSON for spare_patch.py: (netlist, JSON, top, more Liberty)
define a1_flatten
yosys -q -p "$(foreach lib,$(A1_LIBERTY) $(RAM_LIBS) $(4),read_liberty -lib $(lib);) read_verilog $(1); \
  hierarchy -top $(3); setattr -mod -unset keep_hierarchy; flatten -separator /; opt_clean -purge; write_json $(2)"
endef

# The A1 plan is made on the final A0 database. For an estimate before A0's detailed routing, A1_BASE_STAGE names an
# earlier database of the A0 results (3_place, 4_cts or 5_1_grt) and ECO_UNROUTED = 1 counts the spares free before
# their pads are drawn: make a1-top-plan a1-top-timing A1_BASE_STAGE=5_1_grt ECO_UNROUTED=1.
A1_BASE_STAGE ?= 6_final
ECO_UNROUTED ?= 0

# The A0 database is copied in, its netlist and spares are written out, and the plan of the change is made:
# (results, A0 results, top, more Liberty of the A0 netlist, more Liberty of the A1 netlist, flow, options)
define a1_plan
cp $(2)/$(A1_BASE_STAGE).odb $(1)/a0_final.odb && \
cp $(2)/$(A1_BASE_STAGE).sdc $(1)/a0_final.sdc && \
ECO_BASE_ODB=$(1)/a0_final.odb ECO_DUMP=$(1)/a0_spares.txt ECO_VERILOG=$(1)/a0_final.v ECO_UNROUTED=$(ECO_UNROUTED) \
  NUM_CORES=$(if $(filter bzd_top,$(3)),$(ECO_TOP_THREADS),$(ECO_LANE_THREADS)) \
  openroad -exit -no_init -no_splash eco/base_dump.tcl && \
$(call a1_flatten,$(1)/a0_final.v,$(1)/a0_final.json,$(3),$(4)) && \
$(call a1_flatten,$(1)/1_2_yosys.v,$(1)/a1_synth.json,$(3),$(5)) && \
$(PYTHON) eco/spare_patch.py --base $(1)/a0_final.json --revised $(1)/a1_synth.json --top $(3) \
  --dump $(1)/a0_spares.txt --inserted scan_out $(addprefix --liberty ,$(A1_LIBERTY)) --work $(1)/patch \
  --plan $(1)/plan.tcl $(7)
endef

# the plan, then applied and routed: the arguments of a1_plan
define a1_patch
$(call a1_plan,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) && \
$(6) run RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_PLAN=$(1)/plan.tcl
endef

# the flow's final report and GDS on the routed ECO, copied beside the patched sources: (results, flow, level)
define a1_final
$(2) do-6_report do-gds && \
cp $(1)/6_1_fill.sdc $(1)/6_final.sdc && \
for file in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef; do \
  cp $(1)/$$file $(A1_DIR)/$(3)/ || exit 1; \
done
endef

define a1_lane_synth
$(ORFS_A1_LANE) synth && \
mkdir -p $(A1_DIR)/bzd_lane && \
cp $(A1_LANE_RESULTS)/1_2_yosys.v $(A1_DIR)/bzd_lane/1_2_yosys.v
endef

a1_lane_patch = $(call a1_patch,$(A1_LANE_RESULTS),$(A1_LANE_BASE),bzd_lane,,,$(ORFS_A1_LANE))

define a1_lane_views
for corner in $(CORNERS); do \
  $(ORFS_A1_LANE) NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
    VIEW_SDC=$(CURDIR)/$(A1_DIR)/constraints/bzd_lane_func.sdc VIEW_DIR=$(A1_LANE_VIEWS) \
    VIEW_TYPICAL_MACROS="$(RAM_LIBS)" || exit 1; \
done
endef

a1_lane = $(a1_lane_synth) && $(a1_lane_patch) && $(call a1_final,$(A1_LANE_RESULTS),$(ORFS_A1_LANE),bzd_lane) && \
  $(a1_lane_views)

a1-lane-synth: $(A1_STAMP)
	$(a1_lane_synth)

a1-lane-patch: a1-lane-synth
	$(a1_lane_patch)

a1-lane: a1-lane-patch
	$(call a1_final,$(A1_LANE_RESULTS),$(ORFS_A1_LANE),bzd_lane)
	$(a1_lane_views)

a1-lane-views:
	$(a1_lane_views)

define a1_top_synth
$(ORFS_A1_TOP) synth && \
mkdir -p $(A1_DIR)/bzd_top && \
cp $(A1_TOP_RESULTS)/1_2_yosys.v $(A1_DIR)/bzd_top/1_2_yosys.v
endef

# The end stage's terms that A1 changes as a whole (eco/a1_select.py) are moved before the search, which then has
# only accepted_kind[0] left.
a1_top_plan = $(call a1_plan,$(A1_TOP_RESULTS),$(A1_TOP_BASE),bzd_top,$(LANE_RESULTS)/bzd_lane_slow.lib,\
  $(A1_LANE_VIEWS)/bzd_lane_slow.lib,$(ORFS_A1_TOP),--scope u_merge_end/ --select eco/a1_select.py)

a1_top_route = $(ORFS_A1_TOP) run RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco \
  ECO_PLAN=$(A1_TOP_RESULTS)/plan.tcl

a1_top_layout = $(a1_top_plan) && $(a1_top_route) && $(call a1_final,$(A1_TOP_RESULTS),$(ORFS_A1_TOP),bzd_top)
a1_top = $(a1_top_synth) && $(a1_top_layout)

a1-top-synth: $(A1_STAMP)
	$(a1_top_synth)

a1-top-plan: a1-top-synth
	$(a1_top_plan)

a1-top-patch: a1-top-plan
	$(a1_top_route)

# Setup at the slow corner on placement parasitics, of the A0 top copied in by a1-top-plan, alone and with its plan.
# Nothing is routed.
a1-top-timing:
	ECO_LIBERTY="$(A1_LIBERTY) $(A1_LANE_VIEWS)/bzd_lane_slow.lib" ECO_BASE_ODB=$(A1_TOP_RESULTS)/a0_final.odb \
	  ECO_SDC=$(A1_TOP_RESULTS)/a0_final.sdc ECO_PLAN=$(A1_TOP_RESULTS)/plan.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -threads $(NUM_CORES) -exit -no_splash \
	  eco/eco_timing.tcl > $(A1_TOP_RESULTS)/eco_timing.log
	grep "eco timing" $(A1_TOP_RESULTS)/eco_timing.log

a1-top: a1-top-patch
	$(call a1_final,$(A1_TOP_RESULTS),$(ORFS_A1_TOP),bzd_top)
