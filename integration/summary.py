import sys
import time
from pathlib import Path

ITEMS = [
    "pin tracks",
    "a. router markers",
    "b. nets over the block",
    "c. shapes on block obstructions",
    "d. M9 supply pins",
    "neighbour distance",
    "e. setup at SS",
    "e. hold at SS",
    "e. port budgets at SS",
    "e. setup at FF",
    "e. hold at FF",
    "e. port budgets at FF",
]


def main():
    out = Path(sys.argv[1])
    results = out / "results.txt"
    lines = results.read_text().splitlines() if results.exists() else []
    verdicts = {}
    failed = []
    for line in lines:
        verdict, _, rest = line.partition(" ")
        item = rest.split(":", 1)[0]
        if verdict not in ("PASS", "FAIL"):
            failed.append(f"unparsed result line: {line}")
            continue
        verdicts.setdefault(item, []).append(verdict)
    for item, found in verdicts.items():
        if "FAIL" in found:
            failed.append(item)
    for item in ITEMS:
        if item not in verdicts:
            print(f"FAIL {item}: no result")
            failed.append(item)

    # f. insertion control: the boundary, timed on the tree stage with placement estimates, must pass with the
    # tree that the macro's insertion balanced and fail where the tree took the macro's clock pin for any sink.
    control = out / "control.txt"
    control_lines = control.read_text().splitlines() if control.exists() else []
    with_insertion = [line for line in control_lines if line.split(" ", 1)[-1].startswith("f. with the insertion,")]
    without = [line for line in control_lines if line.split(" ", 1)[-1].startswith("f. without the insertion,")]
    unparsed = [line for line in control_lines if line not in with_insertion + without
                or not line.startswith(("PASS ", "FAIL "))]
    if len(with_insertion) != 6 or len(without) != 6 or unparsed:
        verdict = "FAIL"
        text = f"{len(with_insertion)} and {len(without)} of 6 and 6 control items found, {len(unparsed)} unparsed"
    else:
        passed = all(line.startswith("PASS ") for line in with_insertion)
        missed = [line.split(":", 1)[0][5:].replace("f. without the insertion, ", "") for line in without
                  if line.startswith("FAIL ")]
        verdict = "PASS" if passed and missed else "FAIL"
        text = (f"with the insertion {'all 6 boundary items pass' if passed else 'a boundary item fails'}, "
                f"without it {len(missed)} of 6 fail ({', '.join(missed) if missed else 'none'})")
    lines.append(f"{verdict} f. insertion control: {text}")
    if verdict == "FAIL":
        failed.append("f. insertion control")

    figures = out / "figures.txt"
    if figures.exists():
        print("figures")
        for line in figures.read_text().splitlines():
            print(f"  {line}")
    start = out / "logs" / "start"
    if start.exists():
        print(f"  runtime_s {int(time.time()) - int(start.read_text())}")
    times = out / "logs" / "times.txt"
    if times.exists():
        print(f"  steps_s {', '.join(times.read_text().split(chr(10))[:-1])}")

    print("results")
    for line in lines:
        print(f"  {line}")
    print("control (tree stage, placement estimates)")
    for line in control_lines:
        print(f"  {line}")
    if failed:
        print(f"integration: FAIL ({', '.join(dict.fromkeys(failed))})")
        sys.exit(1)
    print("integration: PASS")


if __name__ == "__main__":
    main()
