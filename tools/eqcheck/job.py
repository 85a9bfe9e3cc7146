import argparse
import pathlib
import re
import shutil

parser = argparse.ArgumentParser(description="Write the eqcheck job for a netlist of chz.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--libs", required=True, help="Liberty files, separated by blanks")
parser.add_argument("--folder", required=True, help="holds in/ref.v already")
args = parser.parse_args()

# eqcheck refuses paths through links, and build/ may be one
folder = pathlib.Path(args.folder).resolve()
inputs = folder / "in"

# the scan outputs are stitched by layout, so both sides leave them out
netlist = pathlib.Path(args.netlist).read_text()
netlist, ports = re.subn(r"(module\s+chz\s*\([^;]*?),\s*scan_out\b", r"\1", netlist, count=1)
netlist, outputs = re.subn(r"\boutput\s*(\[15:0\])\s*scan_out\s*;", r"wire \1 scan_out;", netlist, count=1)
if ports != 1 or outputs != 1:
    raise SystemExit(f"{args.netlist}: scan_out not found in the port list and declarations of chz")
(inputs / "chz.v").write_text(netlist)

if pathlib.Path(args.stages).is_dir():
    shutil.copytree(args.stages, inputs / "stages")

libs = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.libs.split())
hints = "\nhints: ['in/stages']" if (inputs / "stages").is_dir() else ""
(folder / "job.yaml").write_text(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/chz.v', 'in/ref.v.boxes']
verilog_design1_top: 'chz'
verilog_design2_top: 'chz'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_dsp', 'clk_cfg']
control_rule: off
constants: {{scan_en: 0}}{hints}
budget_wall_s: 3600
threads: 4
report_json: report.json
log_file: eqcheck.log
""")
