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
    if failed:
        print(f"integration: FAIL ({', '.join(dict.fromkeys(failed))})")
        sys.exit(1)
    print("integration: PASS")


if __name__ == "__main__":
    main()
