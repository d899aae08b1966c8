#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_split.py  Flop arrival spread by subtree and leaf
# ------------------------------------------------------------------

import argparse
import collections
import csv

import numpy


def read_dump(path):
    flops, leaves, srams = [], {}, []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            arrival = float(row["arrival_ps"])
            if row["kind"] == "flop":
                flops.append((row["pin"], row["subtree"], row["leaf"], int(row["levels"]),
                              int(row["trims"]), float(row["x_um"]), float(row["y_um"]), arrival))
            elif row["kind"] == "leaf":
                leaves[row["leaf"]] = (row["pin"], row["subtree"], float(row["x_um"]),
                                       float(row["y_um"]), arrival)
            else:
                srams.append((row["pin"], arrival))
    return flops, leaves, srams


def groups(flops, index):
    members = collections.defaultdict(list)
    for flop in flops:
        members[flop[index]].append(flop[7])
    return {key: numpy.array(values) for key, values in members.items()}


def split(flops):
    arrival = numpy.array([flop[7] for flop in flops])
    subtrees = groups(flops, 1)
    leaves = groups(flops, 2)
    subtree_mean = {key: values.mean() for key, values in subtrees.items()}
    leaf_mean = {key: values.mean() for key, values in leaves.items()}
    to_subtree = numpy.array([flop[7] - subtree_mean[flop[1]] for flop in flops])
    to_leaf = numpy.array([flop[7] - leaf_mean[flop[2]] for flop in flops])
    leaf_in_subtree = numpy.array([leaf_mean[flop[2]] - subtree_mean[flop[1]] for flop in flops])
    means = numpy.array(list(subtree_mean.values()))
    leaf_means = numpy.array(list(leaf_mean.values()))
    leaf_spreads = numpy.array([values.max() - values.min() for values in leaves.values()])
    return {
        "count": len(flops), "min": arrival.min(), "max": arrival.max(), "mean": arrival.mean(),
        "spread": arrival.max() - arrival.min(), "sigma": arrival.std(),
        "subtrees": len(subtrees), "subtree_means": means.max() - means.min(),
        "inside_subtree": to_subtree.max() - to_subtree.min(),
        "leaves": len(leaves), "leaf_means": leaf_means.max() - leaf_means.min(),
        "leaf_in_subtree": leaf_in_subtree.max() - leaf_in_subtree.min(),
        "inside_leaf": to_leaf.max() - to_leaf.min(), "leaf_spread_max": leaf_spreads.max(),
        "leaf_spread_mean": leaf_spreads.mean(),
        "var_subtree": numpy.var([subtree_mean[flop[1]] for flop in flops]) / arrival.var(),
        "var_leaf": leaf_in_subtree.var() / arrival.var(),
        "var_inside_leaf": to_leaf.var() / arrival.var(),
        "subtree_mean": subtree_mean, "leaf_mean": leaf_mean,
    }


def leaf_table(flops, leaves, figures, count):
    members = collections.defaultdict(list)
    for flop in flops:
        members[flop[2]].append(flop)
    rows = []
    for net, mean in figures["leaf_mean"].items():
        sinks = members[net]
        driver = leaves[net]
        arrivals = [sink[7] for sink in sinks]
        far = max(abs(sink[5] - driver[2]) + abs(sink[6] - driver[3]) for sink in sinks)
        rows.append((mean, net, sinks[0][1], len(sinks), min(arrivals), max(arrivals), driver[4],
                     driver[2], driver[3], far, sinks[0][3], sinks[0][4]))
    rows.sort()
    header = (f"{'leaf net':<44} {'subtree':<34} {'sinks':>5} {'mean':>7} {'min':>7} {'max':>7} "
              f"{'drv_ps':>7} {'x_um':>6} {'y_um':>6} {'far':>5} {'lvl':>3} {'trim':>4}")
    lines = []
    for title, chosen in (("earliest", rows[:count]), ("latest", rows[-count:][::-1])):
        lines.append(f"{count} {title} leaves")
        lines.append(header)
        for row in chosen:
            lines.append(f"{row[1]:<44} {row[2]:<34} {row[3]:>5} {row[0]:>7.1f} {row[4]:>7.1f} "
                         f"{row[5]:>7.1f} {row[6]:>7.1f} {row[7]:>6.1f} {row[8]:>6.1f} {row[9]:>5.1f} "
                         f"{row[10]:>3} {row[11]:>4}")
    return lines


def summary(label, figures):
    return [
        f"{label}: {figures['count']} flops {figures['min']:.1f} to {figures['max']:.1f} ps, "
        f"mean {figures['mean']:.1f}, spread {figures['spread']:.1f}, sigma {figures['sigma']:.1f}",
        f"  {figures['subtrees']} subtrees, means spread {figures['subtree_means']:.1f} ps; "
        f"flops about their subtree mean {figures['inside_subtree']:.1f} ps",
        f"  {figures['leaves']} leaves, means spread {figures['leaf_means']:.1f} ps; leaf means about "
        f"their subtree mean {figures['leaf_in_subtree']:.1f} ps; flops about their leaf mean "
        f"{figures['inside_leaf']:.1f} ps; leaf spread max {figures['leaf_spread_max']:.1f}, "
        f"mean {figures['leaf_spread_mean']:.1f} ps",
        f"  variance shares: subtree means {figures['var_subtree']:.2f}, leaves in subtree "
        f"{figures['var_leaf']:.2f}, inside leaf {figures['var_inside_leaf']:.2f}",
    ]


def compare(before, after, figures_before, figures_after):
    old = {flop[0]: flop for flop in before}
    delta = numpy.array([flop[7] - old[flop[0]][7] for flop in after])
    lines = [f"delta (second - first): mean {delta.mean():.1f}, min {delta.min():.1f}, "
             f"max {delta.max():.1f}, sigma {delta.std():.1f} ps; correlation "
             f"{numpy.corrcoef([old[flop[0]][7] for flop in after], [flop[7] for flop in after])[0, 1]:.3f}"]
    subtree_delta = {key: figures_after["subtree_mean"][key] - figures_before["subtree_mean"][key]
                     for key in figures_after["subtree_mean"]}
    values = numpy.array(list(subtree_delta.values()))
    lines.append(f"  subtree mean shift {values.min():.1f} to {values.max():.1f} ps, sigma {values.std():.1f}")
    leaf_delta = {key: figures_after["leaf_mean"][key] - figures_before["leaf_mean"][key]
                  for key in figures_after["leaf_mean"]}
    values = numpy.array(list(leaf_delta.values()))
    lines.append(f"  leaf mean shift {values.min():.1f} to {values.max():.1f} ps, sigma {values.std():.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="+")
    parser.add_argument("--leaves", type=int, default=10)
    parser.add_argument("--compare", action="store_true")
    arguments = parser.parse_args()
    loaded = []
    for path in arguments.dumps:
        flops, leaves, srams = read_dump(path)
        figures = split(flops)
        loaded.append((flops, figures))
        print("\n".join(summary(path, figures)))
        if srams:
            mean = figures["mean"]
            leads = [arrival - mean for _, arrival in srams]
            print(f"  {len(srams)} SRAM clock pins {min(leads):+.1f} to {max(leads):+.1f} ps from the flop mean")
        if arguments.leaves:
            print("\n".join(leaf_table(flops, leaves, figures, arguments.leaves)))
        print()
    if arguments.compare and len(loaded) == 2:
        print("\n".join(compare(loaded[0][0], loaded[1][0], loaded[0][1], loaded[1][1])))


if __name__ == "__main__":
    main()
