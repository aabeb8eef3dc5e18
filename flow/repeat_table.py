"""Table of stage repeats: each run's database digests against a reference run's.

usage: repeat_table.py REFERENCE_DIGESTS RUN_DIR...
REFERENCE_DIGESTS holds 'stage section count digest' lines (make digests, or a repeat's repeat.txt); each RUN_DIR
holds the repeat.txt of flow/repeat.sh. A run whose stage has no reference line fails the table.
"""
import sys


def read_digests(path):
    found = {}
    extra = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] in ("seconds", "load"):
                extra[fields[0]] = " ".join(fields[1:])
            elif len(fields) == 4:
                found[(fields[0], fields[1])] = (fields[2], fields[3])
            elif fields:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
    return found, extra


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    reference, _ = read_digests(sys.argv[1])
    status = 0
    print(f"{'run':<12} {'database':<12} {'seconds':>8} {'load (1 min)':>13}  result")
    for folder in sys.argv[2:]:
        try:
            digests, extra = read_digests(f"{folder}/repeat.txt")
        except FileNotFoundError:
            print(f"{folder}: no repeat.txt, the run did not finish")
            status = 1
            continue
        stages = sorted({stage for stage, _ in digests})
        if not stages:
            print(f"{folder}: no digests")
            status = 1
        for stage in stages:
            sections = sorted(section for (name, section) in digests if name == stage)
            missing = [section for section in sections if (stage, section) not in reference]
            if missing:
                result = f"no reference for {', '.join(missing)}"
                status = 1
            else:
                parted = [section for section in sections if digests[(stage, section)] != reference[(stage, section)]]
                result = "equal" if not parted else "differs in " + ", ".join(parted)
                status = status or (1 if parted else 0)
            load = extra.get("load", "-").split()[0]
            name = folder.rstrip("/").split("/")[-1]
            print(f"{name:<12} {stage:<12} {extra.get('seconds', '-'):>8} {load:>13}  {result}")
    return status


if __name__ == "__main__":
    sys.exit(main())
