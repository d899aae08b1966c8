#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare.py  Timing model against the flat layout, port by port
# ------------------------------------------------------------------

import argparse
import sys

FIELDS = ("slack", "arrival", "margin", "latency", "pin_arrival", "pin_load")


class ResultError(Exception):
    pass


def read_ports(path):
    ports = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["port", "direction", "clock", "flop", "driver", "held", "wire_ff"]:
            raise ResultError(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ResultError(f"{path}:{number}: unparsed line")
            port, direction, clock, flop, driver, held, wire = fields
            ports[port] = {"direction": direction, "clock": clock, "held": held}
    if not ports:
        raise ResultError(f"{path}: no ports")
    return ports


def read_result(path):
    """Header values, missing ports and {(port, side): None or {field: value}}."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# view ") or lines[-1] != "# end":
        raise ResultError(f"{path}: incomplete result")
    words = lines[0].split()[1:]
    header = dict(zip(words[0::2], words[1::2]))
    for key in ("view", "mode", "core_period", "cfg_period"):
        if key not in header:
            raise ResultError(f"{path}: header has no {key}")
    missing, paths = set(), {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) == 3 and fields[1:] == ["port", "missing"]:
            missing.add(fields[0])
        elif len(fields) == 3 and fields[1] in ("max", "min") and fields[2] == "none":
            paths[(fields[0], fields[1])] = None
        elif len(fields) == 11 and fields[1] in ("max", "min") and fields[2] == "path":
            try:
                values = dict(zip(FIELDS, map(float, fields[3:9])))
            except ValueError:
                raise ResultError(f"{path}:{number}: unparsed line: {line}")
            values["startpoint"], values["endpoint"] = fields[9], fields[10]
            paths[(fields[0], fields[1])] = values
        else:
            raise ResultError(f"{path}:{number}: unparsed line: {line}")
    return header, missing, paths


def figures(direction, side, period, path):
    """Port figure and slack in ps: the setup or hold needed at an input,
    the clock-to-output delay at an output."""
    if direction == "input":
        pin = path["pin_arrival"]
        figure = period - pin - path["slack"] if side == "max" else pin - path["slack"]
    else:
        figure = path["arrival"]
    return figure, path["slack"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    label = f"timing_model {args.label}"

    try:
        ports = read_ports(args.ports)
        flat_header, flat_missing, flat = read_result(args.flat)
        model_header, model_missing, model = read_result(args.model)
    except (OSError, ResultError) as error:
        print(f"{label}: FAIL {error}")
        return 1
    if flat_header["view"] != "flat" or model_header["view"] != "model":
        print(f"{label}: FAIL the results are not one flat and one model run")
        return 1
    for key in ("mode", "core_period", "cfg_period"):
        if flat_header[key] != model_header[key]:
            print(f"{label}: FAIL {key} differs between the runs")
            return 1
    periods = {"core_clk": float(flat_header["core_period"]), "cfg_clk": float(flat_header["cfg_period"])}

    failures = []
    for port in sorted(flat_missing):
        failures.append(f"{port}: not in the flat netlist")
    for port in sorted(model_missing):
        failures.append(f"{port}: port missing from the model")

    rows = []
    compared = 0
    worst = 0.0
    for port, info in ports.items():
        if info["held"] != "-" or port in model_missing or port in flat_missing:
            continue
        for side in ("max", "min"):
            key = (port, side)
            check = "setup" if side == "max" else "hold"
            row = {"port": port, "clock": info["clock"], "check": check}
            rows.append(row)
            if key not in flat or key not in model:
                failures.append(f"{port} {check}: no result")
                row["verdict"] = "NO RESULT"
            elif flat[key] is None and model[key] is None:
                row["verdict"] = "untimed in both"
            elif model[key] is None:
                failures.append(f"{port} {check}: missing arc (flat path to {flat[key]['endpoint']})")
                row["verdict"] = "MISSING ARC"
            elif flat[key] is None:
                failures.append(f"{port} {check}: the model times a path the layout does not have")
                row["verdict"] = "EXTRA ARC"
            else:
                period = periods[info["clock"]]
                row["flat"], row["flat_slack"] = figures(info["direction"], side, period, flat[key])
                row["model"], row["model_slack"] = figures(info["direction"], side, period, model[key])
                row["flat_load"], row["model_load"] = flat[key]["pin_load"], model[key]["pin_load"]
                row["tolerance"] = args.tolerance_ps + args.tolerance_pct / 100.0 * abs(flat[key]["arrival"])
                errors = (row["model"] - row["flat"], row["model_slack"] - row["flat_slack"])
                compared += 1
                worst = max(worst, *(abs(error) / row["tolerance"] for error in errors))
                row["verdict"] = "ok"
                if any(abs(error) > row["tolerance"] for error in errors):
                    row["verdict"] = "OUTSIDE"
                    failures.append(f"{port} {check}: figure {row['model']:.1f} against {row['flat']:.1f} ps, "
                                    f"slack {row['model_slack']:.1f} against {row['flat_slack']:.1f} ps, "
                                    f"tolerance {row['tolerance']:.1f} ps")

    if compared == 0:
        failures.append("no port figure compared")

    columns = (("flat", "9.1f"), ("model", "9.1f"), ("flat_slack", "11.1f"), ("model_slack", "11.1f"),
               ("flat_load", "9.2f"), ("model_load", "10.2f"), ("tolerance", "9.1f"))
    with open(args.table, "w") as handle:
        handle.write(f"# {label}: flat {args.flat} against model {args.model}\n")
        handle.write("# figure: setup or hold needed at an input, clock-to-output delay at an output (ps);"
                     " load at the slice pin (fF)\n")
        handle.write(f"{'port':<18} {'clock':<9} {'check':<6}"
                     + "".join(f" {name:>{int(spec.split('.')[0])}}" for name, spec in columns) + "  verdict\n")
        for row in rows:
            cells = "".join(f" {row[name]:{spec}}" if name in row else f" {'-':>{int(spec.split('.')[0])}}"
                            for name, spec in columns)
            handle.write(f"{row['port']:<18} {row['clock']:<9} {row['check']:<6}{cells}  {row['verdict']}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")

    held = sorted(port for port, info in ports.items() if info["held"] != "-")
    untimed = [f"{row['port']} {row['check']}" for row in rows if row["verdict"] == "untimed in both"]
    print(f"{label}: {compared} port checks compared, worst {worst:.2f} of tolerance, table {args.table}")
    print(f"{label}: held by the mode: {' '.join(held) or 'none'}")
    print(f"{label}: {len(untimed)} port checks untimed in both views"
          + (f": {' '.join(untimed[:12])}{' ...' if len(untimed) > 12 else ''}" if untimed else ""))
    if failures:
        for failure in failures[:20]:
            print(f"{label}: FAIL {failure}")
        if len(failures) > 20:
            print(f"{label}: ... {len(failures) - 20} more")
        return 1
    print(f"{label}: every port within {args.tolerance_ps:g} ps + {args.tolerance_pct:g}% of its path delay")
    return 0


if __name__ == "__main__":
    sys.exit(main())
