import csv
import os
import re
import subprocess
import sys
import tomllib

FACTOR = 1.25
SUPPLY_V = 0.7
SOURCE_SIZE_UM = 5.0
LEVELS = {
    "prf_bank": {"limit_pct": 0.75, "sdc": "constraints/prf_bank.sdc"},
    "prf": {"limit_pct": 2.25, "sdc": "constraints/prf.sdc"},
}


def say(text):
    print(f"shift_ir: {text}", flush=True)


# feed points of the top from the [power] sources of its sign-off configuration, on M9
def source_files(out):
    path = os.environ.get("TOP_CONFIG", "signoff/prf.toml")
    with open(path, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    files = {}
    for net, volts in (("VDD", SUPPLY_V), ("VSS", 0.0)):
        points = sources.get(net, [])
        if not points:
            continue
        sources_file = os.path.join(out, f"prf.{net}.sources.csv")
        with open(sources_file, "w") as stream:
            for layer, x, y in points:
                if layer != "M9":
                    raise ValueError(f"{path} feeds {net} on {layer}, not on the top's M9")
                stream.write(f"{x},{y},{SOURCE_SIZE_UM},{volts}\n")
        files[net] = sources_file
    return files


def solve(level, odb, spef, out, extra):
    log = os.path.join(out, f"{level}.log")
    env = dict(os.environ, LEVEL=level, BUILD_DIR=f"build/{level}", SIGNOFF_MODE="shift", ODB=odb, SPEF=spef,
               SDC=LEVELS[level]["sdc"], OUT=out, **extra)
    env.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "flow/checks/shift_ir.tcl"],
                                env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    if status != 0 or "shift_ir: solved" not in text:
        errors = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, flags=re.M)
        raise RuntimeError(f"{level} could not be solved (see {log}){': ' + errors[0] if errors else ''}")
    return text


def judge(level, text, out):
    for line in re.findall(r"^shift_ir: (power .*|scan cells .*|static .*)$", text, flags=re.M):
        say(f"{level} {line}")
    total = re.search(r"^shift_ir: power .* total ([0-9.]+) mW$", text, flags=re.M)
    if not total:
        raise RuntimeError(f"{level}: no power figure in the log")
    total_mw = float(total.group(1))

    # the solver must carry the whole power, or some instances are off the grid
    solved = [1e3 * float(value) for value in re.findall(r"^Total power\s*:\s*(\S+) W", text, flags=re.M)]
    if len(solved) != 2 or any(abs(value - total_mw) > 0.005 * total_mw for value in solved):
        raise RuntimeError(f"{level}: the grid carries {solved} mW of the {total_mw:.3f} mW of the workload")

    limit_pct = LEVELS[level]["limit_pct"]
    passed = True
    worst_pct = 0.0
    for net in ("VDD", "VSS"):
        with open(os.path.join(out, f"{level}.{net}.solved.csv")) as stream:
            rows = list(csv.DictReader(stream))
        if not rows:
            raise RuntimeError(f"{level}: no node voltages for {net}")

        # The grid is linear, so 1.25 times the power gives 1.25 times the drop.
        worst = None
        with open(os.path.join(out, f"{level}.{net}.csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["instance", "terminal", "layer", "x_um", "y_um", "voltage_v"])
            for row in rows:
                solved_v = float(row["Voltage"])
                drop = FACTOR * (SUPPLY_V - solved_v if net == "VDD" else solved_v)
                voltage = SUPPLY_V - drop if net == "VDD" else drop
                writer.writerow([row["Instance"], row["Terminal"], row["Layer"], row["X location"], row["Y location"],
                                 f"{voltage:.6f}"])
                if worst is None or drop > worst[0]:
                    worst = (drop, row)
        drop, row = worst
        pct = 100.0 * drop / SUPPLY_V
        worst_pct = max(worst_pct, pct)
        passed &= pct <= limit_pct
        say(f"{level} {net} drop {1e3 * drop:.2f} mV, {pct:.3f}% of {SUPPLY_V} V at {FACTOR} times the power "
            f"({1e3 * drop / FACTOR:.2f} mV at 1.0), worst at {row['Instance']}/{row['Terminal']} "
            f"({row['X location']}, {row['Y location']}) on {row['Layer']}")
    verdict = "PASS" if passed else "FAIL"
    say(f"{level} {verdict} worst {worst_pct:.3f}% (limit {limit_pct}%), map in {out}/{level}.VDD.csv and {level}.VSS.csv")
    return passed, f"{level} {worst_pct:.3f}%", total_mw


def main():
    args = sys.argv[1:]
    if len(args) not in (2, 4):
        say("FAIL usage: flow/checks/shift_ir.sh BANK_ODB BANK_SPEF [TOP_ODB TOP_SPEF]")
        return 1
    out = os.environ.get("OUT", "build/checks/shift_ir")
    os.makedirs(out, exist_ok=True)
    for path in args:
        if not os.path.isfile(path):
            say(f"FAIL missing {path}")
            return 1

    figures = []
    passed = True
    try:
        text = solve("prf_bank", args[0], args[1], out, {})
        level_passed, figure, bank_mw = judge("prf_bank", text, out)
        passed &= level_passed
        figures.append(figure)

        if len(args) == 4:
            sources = source_files(out)
            if not sources:
                say("note: the top's configuration names no [power] sources, so the top is fed over its whole M9 pins")
            extra = {"BANK_POWER_MW": f"{bank_mw:.6f}"}
            extra.update({f"SOURCES_{net}": path for net, path in sources.items()})
            text = solve("prf", args[2], args[3], out, extra)
            level_passed, figure, _ = judge("prf", text, out)
            passed &= level_passed
            figures.append(figure)
    except (OSError, ValueError, RuntimeError) as error:
        say(f"FAIL {error}")
        return 1

    say(f"{'PASS' if passed else 'FAIL'} {', '.join(figures)} at {FACTOR} times the shift power, TT")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
