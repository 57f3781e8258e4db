"""GDS of a routed level: its DEF streamed with the kit's cells and any hardened blocks merged.

Usage: $PYTHON_EXE flow/gds.py DEF OUT DESIGN --lefs LEF... --gds GDS...
"""

import argparse
import os
import subprocess
import sys

import klayout.db

flow_home = os.environ["FLOW_HOME"]
sys.path.insert(0, os.path.join(flow_home, "util"))
from def2stream import merge_gds  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("design")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

# The technology file's LEF paths count from the DEF's folder. Streamed with paths from
# anywhere else, the GDS loses its vias with only a warning.
platform = os.path.join(flow_home, "platforms", "asap7")
def_dir = os.path.dirname(os.path.abspath(args.def_file))
tech_file = os.path.join(def_dir, "klayout.lyt")
subprocess.run(
    [
        sys.executable,
        os.path.join(flow_home, "util", "generate_klayout_tech.py"),
        "--template", os.path.join(platform, "KLayout", "asap7.lyt"),
        "--output", tech_file,
        "--reference-dir", def_dir,
        "--lef-files", *args.lefs,
    ],
    check=True,
)

# The kit's register files and memories have no layout.
errors = merge_gds(
    pya_mod=klayout.db,
    tech_file=tech_file,
    layer_map="",
    in_def=args.def_file,
    design_name=args.design,
    in_files=" ".join(args.gds),
    seal_file="",
    out_file=args.out_file,
    allow_empty="fake.*",
)
if errors:
    sys.exit(f"gds: {errors} errors in the merge")
