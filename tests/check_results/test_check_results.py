import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_results.py"
SRAM = "fakeram7_64x256"


def run(folder, *args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], cwd=folder,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write_def(path, components, declared=None, rows=100):
    lines = ["VERSION 5.8 ;", "DESIGN iqc_slice ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 60000 30000 ) ;"]
    lines += [f"ROW ROW_{index} asap7sc7p5t 0 {index * 270} N DO 1000 BY 1 STEP 50 0 ;" for index in range(rows)]
    lines.append(f"COMPONENTS {len(components) if declared is None else declared} ;")
    for index, (master, x, y) in enumerate(components):
        lines.append(f"- u_{index} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def cells(count, master):
    return [(master, 0, 0)] * count


# SLVT SHARE
def test_slvt_passes_and_leaves_fillers_out(tmp_path):
    components = cells(3, "INVx1_ASAP7_75t_SL") + cells(7, "INVx1_ASAP7_75t_R") + cells(30, "FILLER_ASAP7_75t_SL") \
        + cells(5, "DECAPx2_ASAP7_75t_SL") + cells(4, "TAPCELL_ASAP7_75t_L") + cells(2, SRAM)
    status, text = run(tmp_path, "slvt", "--def", write_def(tmp_path / "good.def", components))
    assert status == 0, text
    assert "30.0% (3 of 10)" in text


def test_slvt_fails_on_too_many_slvt_cells(tmp_path):
    components = cells(4, "NAND2xp5_ASAP7_75t_SL") + cells(6, "INVx1_ASAP7_75t_R")
    status, text = run(tmp_path, "slvt", "--def", write_def(tmp_path / "bad.def", components))
    assert status != 0
    assert "40.0% (4 of 10)" in text and "FAIL" in text


@pytest.mark.parametrize("case, reason", [("missing", "No such file"), ("count", "declares 6 components and lists 5"),
                                          ("master", "a component without a master"), ("empty", "holds no standard cell")])
def test_slvt_fails_on_unreadable_def(tmp_path, case, reason):
    path = tmp_path / "broken.def"
    if case == "count":
        write_def(path, cells(5, "INVx1_ASAP7_75t_R"), declared=6)
    elif case == "master":
        write_def(path, cells(5, "INVx1_ASAP7_75t_R"))
        path.write_text(path.read_text().replace("- u_2 INVx1_ASAP7_75t_R", "- u_2"))
    elif case == "empty":
        write_def(path, cells(3, "FILLER_ASAP7_75t_R"))
    status, text = run(tmp_path, "slvt", "--def", path)
    assert status != 0
    assert "not read" in text and reason in text


# UTILIZATION
@pytest.fixture
def floorplan(tmp_path):
    lefs = tmp_path / "lef"
    lefs.mkdir()
    (lefs / "cells.lef").write_text("MACRO BIGx1_ASAP7_75t_R\n  SIZE 10 BY 10 ;\nEND BIGx1_ASAP7_75t_R\n"
                                    f"MACRO {SRAM}\n  SIZE 10 BY 10 ;\nEND {SRAM}\n")
    config = tmp_path / "config.mk"
    config.write_text("export SLICE_UTILIZATION = 37\nexport SLICE_UTILIZATION_BAND = 1\nexport MACRO_ROWS_HALO_X = 2\n")
    srams = [(SRAM, 40000, 0), (SRAM, 40000, 10000)]
    return tmp_path, lefs, config, srams


def test_utilization_passes_within_band(floorplan):
    folder, lefs, config, srams = floorplan
    path = write_def(folder / "good.def", cells(4, "BIGx1_ASAP7_75t_R") + srams)
    status, text = run(folder, "utilization", "--def", path, "--config", config, "--lef-dir", lefs)
    assert status == 0, text
    assert "36.8%" in text


def test_utilization_fails_below_band(floorplan):
    folder, lefs, config, srams = floorplan
    path = write_def(folder / "sparse.def", cells(3, "BIGx1_ASAP7_75t_R") + srams)
    status, text = run(folder, "utilization", "--def", path, "--config", config, "--lef-dir", lefs)
    assert status != 0
    assert "27.6%" in text and "FAIL" in text


def test_utilization_fails_above_band(floorplan):
    folder, lefs, config, srams = floorplan
    path = write_def(folder / "bad.def", cells(7, "BIGx1_ASAP7_75t_R") + srams)
    status, text = run(folder, "utilization", "--def", path, "--config", config, "--lef-dir", lefs)
    assert status != 0
    assert "64.5%" in text and "FAIL" in text


@pytest.mark.parametrize("case, reason", [("missing def", "No such file"), ("unknown master", "no LEF size for ODDx1"),
                                          ("no rows", "cannot read the layout")])
def test_utilization_fails_on_unreadable_input(floorplan, case, reason):
    folder, lefs, config, srams = floorplan
    path = folder / "broken.def"
    if case == "unknown master":
        write_def(path, cells(2, "ODDx1_ASAP7_75t_R") + srams)
    elif case == "no rows":
        write_def(path, cells(2, "BIGx1_ASAP7_75t_R") + srams, rows=0)
    status, text = run(folder, "utilization", "--def", path, "--config", config, "--lef-dir", lefs)
    assert status != 0
    assert "not read" in text and reason in text


# SIGN-OFF RUNS
def write_run(runs, name, mode, drops=None, power_mw=None, srams=None):
    folder = runs / name
    folder.mkdir(parents=True)
    report = {"name": name, "figures": {},
              "checks": {"power": {"items": [{"name": "total", "text": f"1 mW on the run test=x, mode {mode}, corner TT"}]}}}
    if drops:
        report["checks"]["ir"] = {"items": [{"name": f"drop/{rail}", "text": f"0.1 % (at most 0.3), {value} mV at u_1 (1, 2)"}
                                            for rail, value in drops.items()]}
        report["figures"]["ir_drop_mv"] = max(drops.values())
    if srams is not None:
        (folder / "power").mkdir()
        lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
                 "u_logic\tINVx1_ASAP7_75t_R\t0\t0\t0\t0.001"]
        lines += [f"u_sram{index}.u_macro\t{SRAM}\t0\t0\t0\t{watts}" for index, watts in enumerate(srams)]
        (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    if power_mw is not None:
        report["figures"]["power_mw"] = power_mw
    (folder / "report.json").write_text(json.dumps(report))
    return folder


# SRAM POWER
@pytest.fixture
def slice_config(tmp_path):
    path = tmp_path / "iqc_slice.toml"
    path.write_text(f"[power]\nmode = \"func\"\nmacro_mw.{SRAM} = 0.27\n")
    return path


def test_sram_power_adds_the_configured_power(tmp_path, slice_config):
    write_run(tmp_path / "runs", "iqc_slice", "func", power_mw=1.0 + 0.142 + 0.131 + 0.54, srams=[0.142e-3, 0.131e-3])
    status, text = run(tmp_path, "sram-power", "--config", slice_config, "--runs", tmp_path / "runs")
    assert status == 0, text
    assert "0.412 mW" in text and "0.401 mW" in text


def test_sram_power_fails_below_limit(tmp_path, slice_config):
    write_run(tmp_path / "runs", "iqc_slice", "func", power_mw=1.0 + 0.142 + 0.12 + 0.54, srams=[0.142e-3, 0.12e-3])
    status, text = run(tmp_path, "sram-power", "--config", slice_config, "--runs", tmp_path / "runs")
    assert status != 0
    assert "0.390 mW" in text and "FAIL" in text


@pytest.mark.parametrize("case, reason", [("no list", "instances.tsv (No such file"), ("shift run", "in shift, not func"),
                                          ("bad row", "is not a number"), ("one sram", f"lists 1 {SRAM}"),
                                          ("power disagrees", "neither that nor")])
def test_sram_power_fails_on_unreadable_run(tmp_path, slice_config, case, reason):
    srams = [0.2e-3] if case == "one sram" else [0.2e-3, 0.2e-3]
    power_mw = 1.0 + 1e3 * sum(srams) + 0.27 * len(srams) + (0.3 if case == "power disagrees" else 0)
    folder = write_run(tmp_path / "runs", "iqc_slice", "shift" if case == "shift run" else "func",
                       power_mw=power_mw, srams=srams)
    if case == "no list":
        (folder / "power" / "instances.tsv").unlink()
    elif case == "bad row":
        path = folder / "power" / "instances.tsv"
        path.write_text(path.read_text().replace("\t0.001", "\tn/a"))
    status, text = run(tmp_path, "sram-power", "--config", slice_config, "--runs", tmp_path / "runs")
    assert status != 0
    assert "not read" in text and reason in text


# STATIC IR
@pytest.fixture
def ir_configs(tmp_path):
    configs = tmp_path / "signoff"
    configs.mkdir()
    for level in ("iqc_slice", "carpo_iqc"):
        (configs / f"{level}.toml").write_text("[power]\nmode = \"func\"\n")
        (configs / f"{level}_shift.toml").write_text(f"name = \"{level}-shift\"\n[power]\nmode = \"shift\"\n")
    return configs


def write_ir_runs(runs, top_func=(10.0, 10.5), skip=()):
    drops = {"iqc_slice": (1.39, 1.41), "iqc_slice-shift": (0.9, 0.95), "carpo_iqc": top_func, "carpo_iqc-shift": (8.0, 8.2)}
    for name, (vdd, vss) in drops.items():
        if name not in skip:
            write_run(runs, name, "shift" if name.endswith("-shift") else "func", drops={"VDD": vdd, "VSS": vss})


def test_ir_passes_within_budget(tmp_path, ir_configs):
    write_ir_runs(tmp_path / "runs")
    status, text = run(tmp_path, "ir", "--config-dir", ir_configs, "--runs", tmp_path / "runs")
    assert status == 0, text
    assert "14.89 mV" in text


def test_ir_fails_on_a_high_drop(tmp_path, ir_configs):
    write_ir_runs(tmp_path / "runs", top_func=(10.0, 14.0))
    status, text = run(tmp_path, "ir", "--config-dir", ir_configs, "--runs", tmp_path / "runs")
    assert status != 0
    assert "19.26 mV" in text and "FAIL" in text


def test_ir_fails_on_a_missing_run(tmp_path, ir_configs):
    write_ir_runs(tmp_path / "runs", skip=("iqc_slice-shift",))
    status, text = run(tmp_path, "ir", "--config-dir", ir_configs, "--runs", tmp_path / "runs")
    assert status != 0
    assert "iqc_slice-shift/report.json (No such file" in text


@pytest.mark.parametrize("case, reason", [("no VSS", "no drop for VSS"), ("wrong mode", "in shift, not func"),
                                          ("bad text", "cannot read the drop"), ("no figure", "no figure ir_drop_mv")])
def test_ir_fails_on_unreadable_report(tmp_path, ir_configs, case, reason):
    runs = tmp_path / "runs"
    write_ir_runs(runs, skip=("carpo_iqc",))
    if case == "wrong mode":
        write_run(runs, "carpo_iqc", "shift", drops={"VDD": 1.0, "VSS": 1.0})
    else:
        folder = write_run(runs, "carpo_iqc", "func", drops={"VDD": 1.0} if case == "no VSS" else {"VDD": 1.0, "VSS": 1.0})
        report = json.loads((folder / "report.json").read_text())
        if case == "bad text":
            report["checks"]["ir"]["items"][1]["text"] = "cannot run"
        elif case == "no figure":
            del report["figures"]["ir_drop_mv"]
        (folder / "report.json").write_text(json.dumps(report))
    status, text = run(tmp_path, "ir", "--config-dir", ir_configs, "--runs", runs)
    assert status != 0
    assert "IR, func load, carpo_iqc" in text and "not read" in text and reason in text


# MACRO POWER IN THE SHIFT LOAD
@pytest.mark.parametrize("given, passes", [(5.2, True), (10.28, False)])
def test_shift_macro_power_follows_the_slice_run(tmp_path, ir_configs, given, passes):
    runs = tmp_path / "runs"
    write_ir_runs(runs, skip=("iqc_slice-shift",))
    write_run(runs, "iqc_slice-shift", "shift", drops={"VDD": 0.9, "VSS": 0.95}, power_mw=5.196)
    (ir_configs / "carpo_iqc_shift.toml").write_text(
        f"name = \"carpo_iqc-shift\"\n[power]\nmode = \"shift\"\nmacro_mw.iqc_slice = {given}\n")
    status, text = run(tmp_path, "ir", "--config-dir", ir_configs, "--runs", runs)
    assert (status == 0) == passes, text
    assert "macro power, carpo_iqc, iqc_slice" in text


# SHIFT-LOAD POWER
@pytest.mark.parametrize("power_mw, passes", [(54.49, True), (54.51, False)])
def test_shift_power_against_the_target(tmp_path, ir_configs, power_mw, passes):
    write_run(tmp_path / "runs", "carpo_iqc-shift", "shift", power_mw=power_mw)
    status, text = run(tmp_path, "shift-power", "--config", ir_configs / "carpo_iqc_shift.toml", "--runs", tmp_path / "runs")
    assert (status == 0) == passes, text


@pytest.mark.parametrize("case, reason", [("func run", "in func, not shift"), ("no figure", "has no figure power_mw"),
                                          ("no run", "report.json")])
def test_shift_power_fails_on_unreadable_run(tmp_path, ir_configs, case, reason):
    if case != "no run":
        write_run(tmp_path / "runs", "carpo_iqc-shift", "func" if case == "func run" else "shift",
                  power_mw=None if case == "no figure" else 50.0)
    status, text = run(tmp_path, "shift-power", "--config", ir_configs / "carpo_iqc_shift.toml", "--runs", tmp_path / "runs")
    assert status != 0
    assert "not read" in text and reason in text
