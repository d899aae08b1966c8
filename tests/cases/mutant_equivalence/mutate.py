#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutate.py  Mutated and renamed copy of the RTL
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

# name: (file, named line, text on it, line edited, old, new)
MUTANTS = {
    # Survivors of the sign-off mutant draw
    "survivor_20": ("sram_256x128.v", 14, "fakeram_256x128 u_macro (",
                    16, "(ce)", "(MUTATED ? 1'b1 : ce)"),
    "survivor_99": ("engine_mac.v", 42, "valid <= 3'd0;",
                    41, "if (rst)", "if (1'b0)"),
    "survivor_102": ("factorization_engine.v", 128,
                     "gate_enable[slot] = active[slot] || main_pending[slot]",
                     128, "active[slot] || main_pending[slot]",
                     "(slot == 0 ? 1'b1 : active[slot] || main_pending[slot])"),

    # Planted mutants that change an output
    "planted_mac": ("engine_mac.v", 44, "valid <= {valid[1:0], issue};",
                    44, "issue}", "issue & !issue_conj}"),
    "planted_gate": ("factorization_engine.v", 129,
                     "|| (cov_ready && in_pointer == slot);",
                     129, "in_pointer == slot", "in_pointer == slot && slot != 0"),
    "planted_ce": ("sram_256x128.v", 14, "fakeram_256x128 u_macro (",
                   16, "(ce)", "(MUTATED ? 1'b0 : ce)"),
    "planted_early": ("bank_unit.v", 156, "wire main_load",
                      156, "STEP_EVEN_MAIN + 5'd1", "STEP_EVEN_MAIN + {4'd0, !MUTATED}"),
}

# Mutants that act in one instance only. The edit is gated by a parameter
# MUTATED, which is set along this path from the top and 0 elsewhere.
INSTANCES = {
    "survivor_20": "mvbf_slice.g_bank[3].u_bank.u_sram",
    "planted_ce": "mvbf_slice.g_bank[3].u_bank.u_sram",
    "planted_early": "mvbf_slice.g_bank[3].u_bank",
}


def set_path(texts, path, file):
    files = {}
    for name, text in texts.items():
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            files[module] = name
    top, *hops = path.split(".")
    module = top
    conditions = []
    for hop in hops:
        text = texts[files[module]]
        loop = re.fullmatch(r"(\w+)\[(\d+)\]", hop)
        if loop:
            found = re.search(r"for\s*\(\s*(\w+)\s*=[^\n]*begin\s*:\s*" + loop[1] + r"\b", text)
            if not found:
                sys.exit(f"mutate: no generate loop {loop[1]} in {module}")
            conditions.append(f"{found[1]} == {loop[2]}")
            continue

        # Parameter on the instance, and declared in its module
        found = re.search(r"^\s*(\w+)\s+" + hop + r"\s*\(", text, re.M)
        if not found:
            sys.exit(f"mutate: no instance {hop} in {module}")
        value = " && ".join(conditions) or "1'b1"
        texts[files[module]] = text[:found.end(1)] + f" #(.MUTATED({value}))" + text[found.end(1):]
        module = found[1]
        header = re.compile(r"^(\s*module\s+" + module + r")\s*\(", re.M)
        if module not in files or len(header.findall(texts[files[module]])) != 1:
            sys.exit(f"mutate: no module {module} in the sources")
        texts[files[module]] = header.sub(r"\1 #(parameter MUTATED = 1'b0) (", texts[files[module]])
        conditions = ["MUTATED"]
    if files[module] != file:
        sys.exit(f"mutate: {path} ends in {module}, not in {file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("source")
    parser.add_argument("dest")
    parser.add_argument("--suffix", default="_mutant")
    args = parser.parse_args()

    file, named_line, named_text, edit_line, old, new = MUTANTS[args.mutant]
    sources = sorted(name for name in os.listdir(args.source) if name.endswith((".v", ".vh")))
    texts = {name: open(os.path.join(args.source, name)).read() for name in sources}

    # Mutation
    lines = texts[file].split("\n")
    if named_text not in lines[named_line - 1]:
        sys.exit(f"mutate: {file}:{named_line} does not hold '{named_text}'")
    if lines[edit_line - 1].count(old) != 1:
        sys.exit(f"mutate: {file}:{edit_line} does not hold '{old}' exactly once")
    lines[edit_line - 1] = lines[edit_line - 1].replace(old, new)
    texts[file] = "\n".join(lines)
    if args.mutant in INSTANCES:
        set_path(texts, INSTANCES[args.mutant], file)

    # Module names
    modules = set()
    for text in texts.values():
        modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")

    os.makedirs(args.dest, exist_ok=True)
    for name, text in texts.items():
        if name.endswith(".v"):
            text = pattern.sub(lambda match: match.group(1) + args.suffix, text)
        with open(os.path.join(args.dest, name), "w") as out:
            out.write(text)
    scope = f" in {INSTANCES[args.mutant]}" if args.mutant in INSTANCES else ""
    print(f"mutate: {args.mutant} {file}:{edit_line}: {lines[edit_line - 1].strip()}{scope}")


if __name__ == "__main__":
    main()
