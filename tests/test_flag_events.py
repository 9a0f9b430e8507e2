import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
UNITS = ["reflection_canceller", "block_packer", "column_store", "decision_store", "output_buffer", "mlse_tile"]
RTL = ["mlse_top.v", "config_segment.v", "sync_2ff.v"]

# The ring runs on the core clock in the check, faster than the handshake's
# rule allows, so the configuration segment's own handshake checks are left out.
# A break run can leave out the top's checks too, to judge the flag rule alone.
SBY = """\
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 40

[engines]
smtbmc yices

[script]
prove: read_slang --top flag_events_check {files}
cover: read_slang -G RESET_START=1 --top flag_events_check {files}
prep -top flag_events_check
setundef -undriven -anyseq
chformal -remove a:src=*config_segment.v*
{remove}
[files]
{paths}
"""


def build(folder, change=None, top_checks=True):
    # Each unit keeps only its header, with its outputs as plain nets, so that
    # every output is one free signal wherever the top reads it.
    for unit in UNITS:
        text = (ROOT / "rtl" / f"{unit}.v").read_text()
        header = re.search(r"^module\b.*?^\);", text, re.S | re.M).group(0)
        header = re.sub(r"\boutput(\s+)reg\b", r"output\1wire", header)
        (folder / f"{unit}.v").write_text(header + "\nendmodule\n")
    for name in RTL:
        shutil.copy(ROOT / "rtl" / name, folder / name)
    if change is not None:
        name, old, new = change
        text = (folder / name).read_text()
        assert old in text
        (folder / name).write_text(text.replace(old, new))
    shutil.copy(ROOT / "tests" / "flag_events_check.sv", folder)

    names = ["flag_events_check.sv"] + RTL + [f"{unit}.v" for unit in UNITS]
    (folder / "flag_events.sby").write_text(
        SBY.format(files=" ".join(names), paths="\n".join(str(folder / name) for name in names),
                   remove="" if top_checks else "chformal -remove a:src=*mlse_top.v*\n"))


def run(folder, task):
    result = subprocess.run(["sby", "-f", "flag_events.sby", task], cwd=folder,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout


def test_flags_take_every_event_at_the_third_edge(tmp_path):
    build(tmp_path)
    status, log = run(tmp_path, "prove")
    assert status == 0 and "DONE (PASS" in log, log[-3000:]


def test_one_cycle_event_meets_a_clearing_commit(tmp_path):
    build(tmp_path)
    status, log = run(tmp_path, "cover")
    assert status == 0 and "DONE (PASS" in log, log[-3000:]
    assert log.count("reached cover statement") == 4, log[-3000:]


# BREAKS
# Each must fail the flag rule alone, and those in the top's registers must
# also fail the top's own checks.
BREAKS = {
    "column drops a tile": ("mlse_top.v", "column_underrun[c] | tile_underrun[c] | tile_underrun[c+4];",
                            "column_underrun[c] | tile_underrun[c];"),
    "band drops a column": ("mlse_top.v", "band_late_event     <= |column_late_event;",
                            "band_late_event     <= |column_late_event[2:0];"),
    "no band register": ("mlse_top.v", "assign overflow_event = band_overflow_event;",
                         "assign overflow_event = |column_overflow_event;"),
    "clear wins": ("config_segment.v", "flags <= (flags & ~clear) | events;",
                   "flags <= (flags | events) & ~clear;"),
}


@pytest.mark.parametrize("name", BREAKS)
def test_flag_rule_fails_on_a_break(tmp_path, name):
    build(tmp_path, BREAKS[name], top_checks=False)
    status, log = run(tmp_path, "prove")
    assert status != 0 and "failed assertion" in log and "at flag_events_check.sv" in log, log[-3000:]


@pytest.mark.parametrize("name", ["column drops a tile", "band drops a column"])
def test_top_checks_fail_on_a_break(tmp_path, name):
    build(tmp_path, BREAKS[name])
    status, log = run(tmp_path, "prove")
    assert status != 0 and "failed assertion" in log and "at mlse_top.v" in log, log[-3000:]
