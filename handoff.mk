# hand-off to chip integration
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
handoff_root = $(abspath $(HANDOFF_DIR))

# final layouts, each with its 6_final.odb, 6_final.gds and 6_final.spef
HANDOFF_A0_LANE ?= $(CURDIR)/build/bzd_lane/results/asap7/bzd_lane/base
HANDOFF_A0_TOP ?= $(CURDIR)/build/bzd_top/results/asap7/bzd_top/base
HANDOFF_A1_LANE ?= $(abspath $(A1_DIR))/bzd_lane
HANDOFF_A1_TOP ?= $(abspath $(A1_DIR))/bzd_top

# the sign-off run of each layout
HANDOFF_A0_LANE_RUN ?= $(HANDOFF_SIGNOFF)/bzd_lane
HANDOFF_A0_TOP_RUN ?= $(HANDOFF_SIGNOFF)/bzd_top
HANDOFF_A1_LANE_RUN ?= $(HANDOFF_SIGNOFF)/bzd_lane_a1
HANDOFF_A1_TOP_RUN ?= $(HANDOFF_SIGNOFF)/bzd_top_a1

.PHONY: handoff handoff-a0-lane handoff-a0-top handoff-a1-lane handoff-a1-top

handoff-a0-lane handoff-a1-lane: private design = bzd_lane
handoff-a0-top handoff-a1-top: private design = bzd_top
handoff-a0-lane handoff-a0-top: private revision = a0
handoff-a1-lane handoff-a1-top: private revision = a1
handoff-a0-lane handoff-a0-top handoff-a1-lane handoff-a1-top: private folder = $(handoff_root)/$(revision)/$(design)
handoff-a0-lane handoff-a0-top: private constraints = $(CURDIR)/constraints
handoff-a1-lane handoff-a1-top: private constraints = $(abspath $(A1_DIR))/constraints
handoff-a0-lane: private layout = $(HANDOFF_A0_LANE)
handoff-a0-lane: private run = $(HANDOFF_A0_LANE_RUN)
handoff-a0-top: private layout = $(HANDOFF_A0_TOP)
handoff-a0-top: private run = $(HANDOFF_A0_TOP_RUN)
handoff-a1-lane: private layout = $(HANDOFF_A1_LANE)
handoff-a1-lane: private run = $(HANDOFF_A1_LANE_RUN)
handoff-a1-top: private layout = $(HANDOFF_A1_TOP)
handoff-a1-top: private run = $(HANDOFF_A1_TOP_RUN)

# The top's views are timed with the lane's views of the same revision, and its sign-off run must have read exactly
# those. A1 is compared with A0 below V1.
handoff-a0-lane handoff-a1-lane: private typical_macros = $(RAM_LIBS)
handoff-a0-top handoff-a1-top: private lane = $(handoff_root)/$(revision)/bzd_lane
handoff-a0-top handoff-a1-top: private typical_macros = $(lane)/bzd_lane_typical.lib
handoff-a0-top handoff-a1-top: private handoff_lane_views = \
  $(addprefix $(lane)/bzd_lane,.lef _slow.lib _typical.lib _fast.lib .gds)
handoff-a0-top handoff-a1-top: private view_libraries = LANE_LEF=$(lane)/bzd_lane.lef \
  LANE_SLOW_LIB=$(lane)/bzd_lane_slow.lib LANE_FAST_LIB=$(lane)/bzd_lane_fast.lib
handoff-a1-lane handoff-a1-top: private xor_reference = $(handoff_root)/a0/$(design)/$(design).gds

handoff-a0-top: handoff-a0-lane
handoff-a1-lane: handoff-a0-lane
handoff-a1-top: handoff-a1-lane handoff-a0-top

# Each level's folder is emptied first, so that nothing of an earlier hand-off stays in it. The views are written one
# corner to a session from the flow's final database and extraction, as the level above reads them. The netlists
# and the parasitics for each corner are those that the sign-off run timed.
define handoff_level
	@echo "handoff: $(revision) $(design) from $(layout) and $(run)"
	@for file in $(layout)/6_final.odb $(layout)/6_final.gds $(layout)/6_final.spef $(run)/report.json \
	  $(run)/layout/final.v $(run)/layout/final.pg.v $(addprefix $(run)/parasitics/,SS.spef TT.spef FF.spef) \
	  $(constraints)/$(design)_func.sdc $(constraints)/$(design)_shift.sdc $(handoff_lane_views) $(xor_reference); do \
	  test -s $$file || { echo "handoff: $$file is missing, so $(revision) $(design) cannot be handed off"; exit 1; }; \
	done
	rm -rf $(folder)
	mkdir -p $(folder)/signoff

	cp $(layout)/6_final.odb $(folder)/$(design).odb
	cp $(layout)/6_final.gds $(folder)/$(design).gds
	cp $(run)/layout/final.v $(folder)/$(design).v
	cp $(run)/layout/final.pg.v $(folder)/$(design).pg.v
	cp $(run)/parasitics/SS.spef $(folder)/$(design)_slow.spef
	cp $(run)/parasitics/TT.spef $(folder)/$(design)_typical.spef
	cp $(run)/parasitics/FF.spef $(folder)/$(design)_fast.spef
	cp $(run)/report.json $(folder)/signoff/
	cd $(run) && cp --parents timing/*/*/*.rpt $(folder)/signoff/
	$(PYTHON) -c "$$HANDOFF_RECORD" check $(folder) $(run) $(layout) $(lane)

	for corner in slow typical fast; do \
	  $(ORFS) NUM_CORES=$(VIEW_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/$(design)/config.mk \
	    WORK_HOME=$(handoff_root)/work/$(revision) RESULTS_DIR=$(layout) $(view_libraries) \
	    run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_SDC=$(constraints)/$(design)_func.sdc VIEW_DIR=$(folder) VIEW_TYPICAL_MACROS="$(typical_macros)" || exit 1; \
	done
	$(ORFS) NUM_CORES=$(VIEW_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/$(design)/config.mk \
	  WORK_HOME=$(handoff_root)/work/$(revision) RESULTS_DIR=$(layout) $(view_libraries) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_shift VIEW_CORNER=slow VIEW_MODE=shift \
	  VIEW_SDC=$(constraints)/$(design)_shift.sdc VIEW_DIR=$(folder)

	$(if $(xor_reference),$(PYTHON_EXE) $(CURDIR)/scripts/gds_xor.py $(xor_reference) \
	  $(folder)/$(design).gds > $(folder)/xor.log \
	  || { cat $(folder)/xor.log; echo "handoff: $(revision) $(design) differs from a0 below V1"; exit 1; })
	$(PYTHON) -c "$$HANDOFF_RECORD" record $(folder) $(run) $(layout) $(lane)
endef

handoff-a0-lane handoff-a0-top handoff-a1-lane handoff-a1-top:
	$(handoff_level)

handoff: handoff-a0-lane handoff-a0-top handoff-a1-lane handoff-a1-top
	{ echo "Bokhtar-BZD hand-off"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  echo "changed in the working tree: $$(git diff --name-only HEAD | tr '\n' ' ')"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  for level in a0/bzd_lane a0/bzd_top a1/bzd_lane a1/bzd_top; do \
	    echo; cat $(handoff_root)/$$level/manifest.txt; \
	  done; \
	} > $(handoff_root)/manifest.txt
	cat $(handoff_root)/manifest.txt

# Checks that the sign-off run judged the files handed over, and that the sources it read are those of the commit
# (or, for the A1 copies outside git, those on disk), and then, as its record step, writes the level's part of the
# manifest. Layout and view files are matched by content, since a later build may have replaced the file at the path
# that the run names, and also by path where the run names the layout's own.
define HANDOFF_RECORD
import hashlib, json, os, subprocess, sys

step, folder, run, layout = sys.argv[1:5]
lane = sys.argv[5] if len(sys.argv) > 5 else ""
design = os.path.basename(folder)
revision = os.path.basename(os.path.dirname(folder))


def fail(text):
    print("handoff: %s %s: %s" % (revision, design, text))
    sys.exit(1)


def digest(data):
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    with open(path, "rb") as handle:
        return digest(handle.read())


report_path = os.path.join(run, "report.json")
report = json.load(open(report_path))
verdict = report.get("verdict", "")
if verdict not in ("PASS", "OPEN", "FAIL") or report.get("not_run"):
    fail("%s is not a whole sign-off run (verdict %s, not run: %s)" % (report_path, verdict, report.get("not_run")))
read = report["inputs"]
read_digests = set(read.values())

for kind in ("odb", "gds"):
    value = file_digest(os.path.join(folder, design + "." + kind))
    named = os.path.relpath(os.path.join(layout, "6_final." + kind))
    if read.get(named, value) != value or value not in read_digests:
        fail("the sign-off run in %s judged another %s than %s" % (run, kind, layout))
if lane:
    for name in ("bzd_lane.lef", "bzd_lane_slow.lib", "bzd_lane_typical.lib", "bzd_lane_fast.lib", "bzd_lane.gds"):
        if file_digest(os.path.join(lane, name)) not in read_digests:
            fail("the sign-off run in %s read another lane view than the handed-off %s" % (run, name))

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
tracked = set(subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split())
differing = []
sources = 0
for path, value in sorted(read.items()):
    if path in tracked:
        committed = subprocess.run(["git", "show", "HEAD:" + path], capture_output=True, check=True).stdout
        sources += 1
        if digest(committed) != value:
            differing.append(path + " (against the commit)")
    elif not path.endswith((".odb", ".gds", ".lef", ".lib", ".v")):
        sources += 1
        if not os.path.isfile(path) or file_digest(path) != value:
            differing.append(path + " (on disk)")
if differing:
    fail("the sign-off run in %s read other sources: %s" % (run, ", ".join(differing)))
if step == "check":
    sys.exit(0)

open_checks = ["%s %s" % (name, check["status"]) for name, check in report["checks"].items()
               if check["status"] not in ("pass", "n/a")]
origin = {
    design + ".odb": "6_final.odb of the layout",
    design + ".gds": "6_final.gds of the layout",
    design + ".v": "layout/final.v of the sign-off run",
    design + ".pg.v": "layout/final.pg.v of the sign-off run",
    design + "_slow.spef": "parasitics/SS.spef of the sign-off run",
    design + "_typical.spef": "parasitics/TT.spef of the sign-off run",
    design + "_fast.spef": "parasitics/FF.spef of the sign-off run",
    design + ".lef": "write_views.tcl, slow session",
    design + "_slow.lib": "write_views.tcl, slow session",
    design + "_typical.lib": "write_views.tcl, typical session",
    design + "_fast.lib": "write_views.tcl, fast session",
    design + "_func.sdc": "write_views.tcl, slow session",
    design + "_shift.sdc": "write_views.tcl, shift session",
    "xor.log": "scripts/gds_xor.py against a0",
}
lines = [
    "%s/%s" % (revision, design),
    "  layout     %s" % layout,
    "  sign-off   %s, SIGNOFF %s (signoff %s)" % (run, verdict, report.get("version", "?")),
    "  not passed %s" % (", ".join(open_checks) or "none"),
    "  sources    %d files as read by the sign-off run, equal to commit %s" % (sources, commit),
]
xor = os.path.join(folder, "xor.log")
if os.path.exists(xor):
    lines.append("  layer xor  %s" % open(xor).read().strip().splitlines()[-1])
lines.append("  files")
for name in sorted(os.listdir(folder)):
    path = os.path.join(folder, name)
    if name in origin:
        lines.append("    %s  %-22s %s" % (file_digest(path), name, origin[name]))
lines.append("    %s  %-22s %s" % (file_digest(os.path.join(folder, "signoff", "report.json")), "signoff/report.json",
                                   "report.json of the sign-off run"))
lines.append("    %-64s  %-22s %s" % ("", "signoff/timing/", "the sign-off run's timing reports by mode and corner"))
missing = [name for name in origin if name != "xor.log" and not os.path.exists(os.path.join(folder, name))]
if missing:
    fail("not written: %s" % ", ".join(missing))
with open(os.path.join(folder, "manifest.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:6]))
endef
export HANDOFF_RECORD
