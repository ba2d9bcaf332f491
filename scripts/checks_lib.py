# Common parts of the project's own checks: sources, kit models and the result line
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
MACROS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]


class CheckError(Exception):
    pass


def result(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}", flush=True)
    return 0 if passed else 1


def fail_on_error(name, limit, body):
    # Any error before a figure exists is a failed check, never a skipped one.
    try:
        return body()
    except CheckError as error:
        print(f"{name}: {error}", flush=True)
    except Exception as error:
        print(f"{name}: the check itself failed: {type(error).__name__}: {error}", flush=True)
    return result(name, False, "none", limit)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


def design():
    return json.loads(need(ROOT / "design.json", "design description").read_text())


def kit_models():
    models = [
        KIT / "sg13g2_io/verilog/sg13g2_io.v",
        KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ] + [KIT / f"sg13g2_sram/verilog/{macro}.v" for macro in MACROS]
    return [need(model, "kit model") for model in models]


def kit_liberty(corner="typ_1p20V_25C", io_corner="typ_1p2V_3p3V_25C"):
    files = [KIT / f"sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib", KIT / f"sg13g2_io/lib/sg13g2_io_{io_corner}.lib"]
    files += [KIT / f"sg13g2_sram/lib/{macro}_{corner}.lib" for macro in MACROS]
    return [need(path, "kit Liberty") for path in files]


def rtl_sources(out, patch=None):
    # The RTL as design.json lists it, copied so that a fault patch never touches the tree
    files = design()["files"]
    if patch is None:
        return [need(ROOT / name, "RTL file") for name in files]
    copy = Path(out) / "src"
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(need(ROOT / name, "RTL file"), target)
    need(patch, "fault patch")
    applied = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())],
                             capture_output=True, text=True)
    print(applied.stdout.strip())
    if applied.returncode != 0:
        raise CheckError(f"{patch} does not apply: {applied.stderr.strip() or applied.stdout.strip()}")
    return [copy / name for name in files]


def run(command, log, timeout, cwd=ROOT):
    # A tool that crashes, stops non-zero or overruns its time fails the check.
    with open(log, "w") as handle:
        try:
            done = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(str(command[0])).name} ran past {timeout} s, see {log}")
    if done.returncode != 0:
        raise CheckError(f"{Path(str(command[0])).name} stopped with status {done.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


def main(name, limit, body):
    sys.exit(fail_on_error(name, limit, body))
