#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from pathlib import Path

CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVOURS = ["L", "SL"]


class Failure(Exception):
    pass


# Copies are written whole and then renamed, so parallel runs never read half a file.
def write(path, text):
    partial = path.with_name(f"{path.name}.{os.getpid()}")
    partial.write_text(text)
    os.replace(partial, path)


# MODELS
# The kit's RVT cell models are read where they lie. LVT and SLVT cells behave the
# same, so their models are renamed copies under build/, without the primitives,
# which the RVT files already define.
def cell_models(kit, folder):
    stdcell = kit / "verilog" / "stdcell"
    paths = []
    for name in CELL_MODELS:
        source = stdcell / name
        if not source.exists():
            raise Failure(f"no cell model {source}")
        paths.append(source)
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", source.read_text(), flags=re.S | re.M)
        for flavour in FLAVOURS:
            copy = folder / name.replace("_RVT_", f"_{flavour}VT_")
            write(copy, re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            paths.append(copy)

    # Taps, fill and decaps in a netlist written from a layout need empty modules, and
    # the routed levels hold them in every threshold flavour.
    empty = stdcell / "empty.v"
    if not empty.exists():
        raise Failure(f"no cell model {empty}")
    paths.append(empty)
    for flavour in FLAVOURS:
        copy = folder / f"empty_{flavour}VT.v"
        write(copy, re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", empty.read_text()))
        paths.append(copy)
    return paths


# The kit's SRAM model ORs a write into the old word. The copy writes the word.
def sram_models(kit, folder, macros):
    paths = []
    for macro in macros:
        source = kit / "verilog" / f"{macro}.v"
        if not source.exists():
            raise Failure(f"no SRAM model {source}")
        text, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                              "mem[addr_in] <= wd_in;", source.read_text())
        if count != 1:
            raise Failure(f"the write of {source} is not the one this copy corrects")
        copy = folder / f"{macro}.v"
        write(copy, text)
        paths.append(copy)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("bench", type=Path)
    parser.add_argument("output", type=Path, help="file list to write")
    parser.add_argument("--kit", type=Path, required=True, help="platform folder of the kit")
    parser.add_argument("--models", type=Path, required=True, help="folder for run-time model copies")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="folder to take the RTL from")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="simulate these netlists instead of the RTL")
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(f"designs/{arguments.level}.json").read_text())
        arguments.models.mkdir(parents=True, exist_ok=True)
        macros = [macro for macro in design["macros"] if macro.startswith("fakeram")]
        lines = []
        if arguments.netlist:
            for path in arguments.netlist:
                if not path.exists():
                    raise Failure(f"no netlist {path}")
                lines.append(str(path))
            source = "netlist"
        else:
            for name in design["files"]:
                path = arguments.rtl / Path(name).relative_to("rtl")
                if not path.exists():
                    raise Failure(f"no RTL file {path}")
                lines.append(str(path))
            source = "rtl"

        # The clock gate wrapper holds a kit cell, so the RTL needs the cell models too.
        lines += [f"-v {path}" for path in cell_models(arguments.kit, arguments.models)]
        lines += [str(path) for path in sram_models(arguments.kit, arguments.models, macros)]
        lines.append(str(arguments.bench))
        lines.append(f"+source={source}")
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text("\n".join(lines) + "\n")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL sim_files {arguments.level}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
