import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "ir_maps.py"
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def write_def(path, name, width, height, components):
    lines = ["VERSION 5.8 ;", f"DESIGN {name} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {width * 1000} {height * 1000} ) ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {instance} {master} + PLACED ( {x * 1000} {y * 1000} ) N ;"
              for instance, master, x, y in components]
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def slice_components():
    flops = [(f"flop\\[{index}\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 2 + index % 8, 2 + index // 8 * 3)
             for index in range(32)]
    return flops + [("u_sram0.u_macro", "fakeram7_64x256", 12, 2), ("FILLER_0_1", "FILLERxp5_ASAP7_75t_R", 1, 30)]


def top_components():
    slices = [(f"u_slice{index}", "iqc_slice", 10 + index * 25, 10) for index in range(8)]
    flops = [(f"u_top.flop{index}", "SDFHx1_ASAP7_75t_R", 3 + index, 5) for index in range(20)]
    return slices + flops


def write_run(folder, level, load, nodes, drops):
    (folder / "ir").mkdir(parents=True)
    worst = {rail: max(drops[rail]) for rail in drops}
    total = {"name": "total", "text": f"5.0 mW on the run x, mode {load}, corner TT"}
    items = [{"name": f"drop/{rail}", "text": f"0.1 % (at most 1), {worst[rail]:.2f} mV at {nodes[0][0]} (1, 2)"}
             for rail in drops]
    report = {"name": folder.name, "top": level, "figures": {"power_mw": 5.0},
              "checks": {"power": {"items": [total]}, "ir": {"items": items}}}
    (folder / "report.json").write_text(json.dumps(report))
    for rail, values in drops.items():
        supply = 0.7 if rail == "VDD" else 0.0
        lines = [HEADER] + [f"{name},{rail},M1,{x:.4f},{y:.4f},{(supply - d / 1e3) if rail == 'VDD' else d / 1e3:.6f}"
                            for (name, x, y), d in zip(nodes, values)]
        (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")
        (folder / "ir" / f"{rail}.log").write_text(
            f"Supply voltage   : {supply:.2e} V\nWorstcase IR drop: {worst[rail] / 1e3:.2e} V\nSCRIPT FINISHED\n")


def make(tmp_path):
    write_def(tmp_path / "slice.def", "iqc_slice", 20, 40, slice_components())
    write_def(tmp_path / "top.def", "carpo_iqc", 220, 60, top_components())
    (tmp_path / "macros.lef").write_text("MACRO iqc_slice\n  SIZE 20 BY 40 ;\nEND iqc_slice\n"
                                         "MACRO fakeram7_64x256\n  SIZE 6 BY 10 ;\nEND fakeram7_64x256\n")
    nodes = [(name.replace("\\", ""), x + 0.5, y + 0.5) for name, _, x, y in slice_components()]
    drops = {"VDD": [0.2 + 0.01 * index for index in range(len(nodes))],
             "VSS": [0.3 + 0.01 * index for index in range(len(nodes))]}
    write_run(tmp_path / "iqc_slice", "iqc_slice", "func", nodes, drops)
    nodes = [(name, x + 5, y + 5) for name, _, x, y in top_components()]
    drops = {"VDD": [1.0 + 0.05 * index for index in range(len(nodes))],
             "VSS": [2.0 + 0.05 * index for index in range(len(nodes))]}
    write_run(tmp_path / "carpo_iqc-shift", "carpo_iqc", "shift", nodes, drops)


def run(tmp_path):
    command = [sys.executable, str(SCRIPT), "--run", str(tmp_path / "iqc_slice"), "--run",
               str(tmp_path / "carpo_iqc-shift"), "--top-def", str(tmp_path / "top.def"),
               "--slice-def", str(tmp_path / "slice.def"), "--lef", str(tmp_path / "macros.lef"),
               "--out", str(tmp_path / "maps")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_maps_are_written(tmp_path):
    make(tmp_path)
    status, text = run(tmp_path)
    assert status == 0, text
    for name in ("ir_iqc_slice.png", "ir_carpo_iqc-shift.png"):
        assert (tmp_path / "maps" / name).read_bytes().startswith(b"\x89PNG\r\n\x1a\n")
    assert "G3 slices 6, 7" in text


def break_csv(tmp_path, old, new):
    path = tmp_path / "carpo_iqc-shift" / "ir" / "VSS.voltage.csv"
    path.write_text(path.read_text().replace(old, new, 1))


@pytest.mark.parametrize("case, reason", [
    ("missing", "cannot read"),
    ("header", "does not begin with the header"),
    ("field", "fields, not 6"),
    ("number", "is not a number"),
    ("unfinished log", "not a finished IR report"),
    ("disagrees", "worst drop"),
    ("no rail item", "no IR item drop/VSS"),
])
def test_maps_fail_on_a_bad_report(tmp_path, case, reason):
    make(tmp_path)
    folder = tmp_path / "carpo_iqc-shift"
    if case == "missing":
        (folder / "ir" / "VSS.voltage.csv").unlink()
    elif case == "header":
        break_csv(tmp_path, "X location", "X")
    elif case == "field":
        break_csv(tmp_path, ",VSS,M1,", ",VSS,")
    elif case == "number":
        break_csv(tmp_path, ",VSS,M1,15.0000", ",VSS,M1,x15")
    elif case == "unfinished log":
        (folder / "ir" / "VSS.log").write_text("Supply voltage   : 0.00e+00 V\n")
    elif case == "disagrees":
        report = json.loads((folder / "report.json").read_text())
        report["checks"]["ir"]["items"][1]["text"] = "0.5 % (at most 1), 9.99 mV at u_slice0 (1, 2)"
        (folder / "report.json").write_text(json.dumps(report))
    elif case == "no rail item":
        report = json.loads((folder / "report.json").read_text())
        del report["checks"]["ir"]["items"][1]
        (folder / "report.json").write_text(json.dumps(report))
    status, text = run(tmp_path)
    assert status != 0, case
    assert reason in text, text


@pytest.mark.parametrize("reported, passes", [("10.2", True), ("10.3", False)])
def test_report_rounds_to_three_digits(tmp_path, reported, passes):
    make(tmp_path)
    folder = tmp_path / "carpo_iqc-shift"
    shutil.rmtree(folder)
    nodes = [(name, x + 5, y + 5) for name, _, x, y in top_components()]
    drops = {"VDD": [1.0 + 0.05 * index for index in range(len(nodes))],
             "VSS": [8.804 + 0.05 * index for index in range(len(nodes))]}
    write_run(folder, "carpo_iqc", "shift", nodes, drops)
    report = json.loads((folder / "report.json").read_text())
    report["checks"]["ir"]["items"][1]["text"] = f"1.4 % (at most 1.85), {reported} mV at {nodes[0][0]} (1, 2)"
    (folder / "report.json").write_text(json.dumps(report))
    status, text = run(tmp_path)
    assert (status == 0) == passes, text
