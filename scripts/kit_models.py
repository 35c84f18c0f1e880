"""Kit simulation models for the Icarus checks."""

import os
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def kit_path(*parts):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return Path(pdk_root, "sky130A", "libs.ref", *parts)


def sram_model(work):
    # Icarus rejects the kit model, which uses its memory before declaring it,
    # so we run a copy with the declaration moved up and the access log off.
    text = kit_path("sky130_sram_macros", "verilog", SRAM + ".v").read_text()
    declaration = re.search(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[0:RAM_DEPTH-1\];\s*$", text, re.M)
    if declaration is None or "reg  csb0_reg;" not in text:
        sys.exit(f"FAIL: the layout of {SRAM}.v has changed")
    text = text[:declaration.start()] + text[declaration.end():]
    text = text.replace("reg  csb0_reg;", declaration.group(0).strip() + "\n  reg  csb0_reg;", 1)
    text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    path = Path(work) / (SRAM + ".v")
    path.write_text(text)
    return path
