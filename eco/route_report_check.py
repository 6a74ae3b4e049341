# The ECO routing stage's check of the router's violation report (detailed_route in eco_wires.py), run on a report
# as the router writes it: with ROUTE_REPORT_BAD=1 the report holds two violations and the check must fail, otherwise
# it is empty and the check must pass. Run with openroad -python; scripts/check_negative.sh runs the bad case. The
# check on the router's errors was seen to fail on the A1 top (DRT-1231 in the pads' run, runs/a1_eco.rst).
import os
import sys
import tempfile

work = tempfile.mkdtemp(prefix="route_report_check_")
os.environ.setdefault("RESULTS_DIR", work)
os.environ.setdefault("REPORTS_DIR", work)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

VIOLATIONS = """violation type: Short
	srcs: net:u_merge_end/_03760_ net:u_merge_end/net8416
	bbox = (525.3710, 156.7620) - (525.3790, 156.7800) on Layer M2
violation type: Cut Spacing
	srcs: net:eco_a1_19 net:u_merge_end/_06459_
	bbox = (546.8630, 153.9900) - (546.8710, 154.0080) on Layer V2
"""


class Router:
    """Stands in for the design: its detailed_route ends and leaves the given report."""

    def __init__(self, text):
        self.text = text

    def evalTclString(self, command):
        if "-output_drc " in command:
            with open(command.split("-output_drc ")[1].split()[0], "w") as handle:
                handle.write(self.text)
        return "0"


text = VIOLATIONS if os.environ.get("ROUTE_REPORT_BAD") == "1" else ""
try:
    eco_wires.detailed_route(Router(text), os.path.join(work, "eco_route_drc.rpt"))
except eco_wires.Failure as failure:
    print("FAIL eco_route_report: %s" % failure)
    sys.exit(1)
print("PASS eco_route_report: no violations left")
