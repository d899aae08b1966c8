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
}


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
    print(f"mutate: {args.mutant} {file}:{edit_line}: {lines[edit_line - 1].strip()}")


if __name__ == "__main__":
    main()
