import os
import re
import subprocess
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SCRIPTS = Path(__file__).resolve().parent


def kit_models(build, register_delay_ns=None):
    """Cell and SRAM models; with a delay, a run-time copy whose registers drive Q late."""
    cells = CELL_MODELS / "sg13g2_stdcell.v"
    if register_delay_ns is not None:
        text = cells.read_text()
        # Registers end on "buf (Q, int_fwire_IQ)"; a small delay there orders
        # every capture ahead of the zero-delay clock buffers' late edges.
        text, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQ|int_fwire_IQN)\);",
                              lambda m: f"buf #{register_delay_ns} ({m.group(1)}, {m.group(2)});", text)
        if count == 0:
            raise RuntimeError("no register outputs found in the cell models")
        cells = Path(build) / "sg13g2_stdcell_registers_delayed.v"
        cells.write_text(text)
    return [str(CELL_MODELS / "sg13g2_udp.v"), str(cells),
            str(SRAM_MODELS / "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
            str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def simulate(top, log, seconds, files, plusargs=()):
    runner = os.environ.get("SIMULATE", str(SCRIPTS.parent / "tools" / "simulate.sh"))
    command = [runner, top, str(log), str(seconds), "-I", str(SCRIPTS), *files, *plusargs]
    return subprocess.run(command).returncode


def tagged_lines(log, tag):
    """Lines that the harness printed under its tag, without the tag."""
    lines = []
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith(tag + " "):
            lines.append(line[len(tag) + 1:])
    return lines


def log_tail(log, count=15):
    try:
        return Path(log).read_text(errors="replace").splitlines()[-count:]
    except OSError:
        return ["(no log)"]
