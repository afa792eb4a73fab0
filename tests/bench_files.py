"""Print the sources that the top-level bench compiles with, RTL in design.json order"""
import json
import sys
import tomllib
from pathlib import Path

root = Path(__file__).resolve().parent.parent
rtl = Path(sys.argv[1])

for name in json.loads((root / "design.json").read_text())["files"]:
    print(rtl / name.removeprefix("rtl/"))

# Macro models that sign-off simulates
with open(root / "signoff/peq_solver.toml", "rb") as config:
    for macro in tomllib.load(config)["macro"]:
        for model in macro["model"]:
            print(root / model)

print(root / "tb/macros/ICGx2_ASAP7_75t_L.sv")
