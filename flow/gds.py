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

# The stream carries the time it was written, in the library's and every structure's header
# (BGNLIB, BGNSTR). Those are set to one fixed date, so that the same layout always gives the
# same file and digest: the top's sign-off ties the partition's run to the GDS by its digest.
FIXED_DATE = (2000, 1, 1, 0, 0, 0) * 2


def set_fixed_dates(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        position = 0
        dated = 0
        while position + 4 <= len(data):
            length = int.from_bytes(data[position:position + 2], "big")
            record = data[position + 2]
            if length < 4:
                sys.exit(f"gds: record of length {length} at byte {position}")
            if record in (0x01, 0x05):  # BGNLIB, BGNSTR: twelve 2-byte integers
                if length != 28:
                    sys.exit(f"gds: date record of length {length} at byte {position}")
                data[position + 4:position + 28] = b"".join(v.to_bytes(2, "big") for v in FIXED_DATE)
                dated += 1
            if record == 0x04:  # ENDLIB
                break
            position += length
        else:
            sys.exit("gds: no ENDLIB record")
        if dated < 2:
            sys.exit(f"gds: {dated} date records found")
        stream.seek(0)
        stream.write(data)
    print(f"gds: {dated} date records set to one fixed date")


# only the dates of a stream that exists: $PYTHON_EXE flow/gds.py --dates GDS
if len(sys.argv) == 3 and sys.argv[1] == "--dates":
    set_fixed_dates(sys.argv[2])
    sys.exit(0)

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
set_fixed_dates(args.out_file)
