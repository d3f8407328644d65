"""Writes grade_150/design.json, the design file of level demod_150, from level demod's
(design.json): clk_dsp at the period of the grade's constraints, every bench run at that period,
and the grade's flow settings.

The bench is built at a time precision of 100 fs (the design file's bench timescale). Its clock
is made of half-period delays, and at the default 1 ps a half period of 3.3335 ns rounds to
3.334, so clk_dsp would run at 6.668 ns while the bench's own edge arithmetic counts 6.667.

Each run keeps the name that level demod's plain plusargs give it (test=reset_random,seed=1,rounds=4
for +test=reset_random +seed=1 +rounds=4), so the grade's results and faults name the same runs.

    python3 grade_150/write_design.py [OUTPUT]
"""
import json
import re
import sys
from pathlib import Path

project = Path(__file__).resolve().parent.parent
sdc = (project / "grade_150/constraints/demod.sdc").read_text()
match = re.search(r"^set dsp_period ([0-9.]+)$", sdc, re.M)
if not match:
    sys.exit("write_design: no dsp_period line in grade_150/constraints/demod.sdc")
period = float(match.group(1))

design = json.loads((project / "design.json").read_text())

for clock in design["clocks"]:
    if clock["port"] == "clk_dsp":
        clock["period_ns"] = period
        clock["target_ns"] = period

runs = design["bench"]["plusargs"]
if isinstance(runs, list):
    runs = {",".join(arg.lstrip("+") for arg in args.split()): args for args in runs}
design["bench"]["plusargs"] = {name: f"{args} +period_ns={period}" for name, args in runs.items()}
design["bench"]["timescale"] = "1ns/100fs"
design["flow"] = {"config": "grade_150/config.mk", "sdc": ["grade_150/constraints/func.sdc"]}

output = Path(sys.argv[1]) if len(sys.argv) > 1 else project / "grade_150/design.json"
output.write_text(json.dumps(design, indent=2) + "\n")
