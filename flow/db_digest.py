"""Digest of a database's content from its DEF and guides, section by section, independent of order.

Cells (name, master, status, place, orientation), pins, net connections, net wiring (every segment and via),
special wiring, via definitions and routing guides each get a SHA-256 over their sorted statements, so that two
databases compare equal when their content is equal, whatever order the tool stored it in.
"""
import hashlib
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "ROWS", "TRACKS", "GCELLGRID")


def statements(lines):
    """Statements of a DEF section: from '- ' to ';', whitespace collapsed."""
    found = []
    current = []
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("- ") and current:
            raise ValueError(f"statement without ';' before: {text[:60]}")
        current.append(text)
        if text.endswith(";"):
            found.append(" ".join(" ".join(current).split()))
            current = []
    if current:
        raise ValueError(f"unterminated statement: {' '.join(current)[:60]}")
    return found


def split_net(statement):
    """(connections, wiring segments) of a NETS or SPECIALNETS statement."""
    match = re.search(r" \+ (ROUTED|FIXED|COVER|SHIELD|NOSHIELD) ", statement)
    if not match:
        return statement, []
    head = statement[:match.start()]
    wiring = statement[match.start():]
    tail = re.search(r" \+ (USE|SOURCE|WEIGHT|PROPERTY) .*$", wiring)
    if tail:
        head = head + tail.group(0)
        wiring = wiring[:tail.start()]
    wiring = re.sub(r"^ \+ (ROUTED|FIXED|COVER|SHIELD|NOSHIELD) ", r"\1 ", wiring).rstrip(" ;")
    segments = [segment.strip() for segment in re.split(r" NEW ", wiring)]
    return head, segments


def digest(items):
    hasher = hashlib.sha256()
    for item in sorted(items):
        hasher.update(item.encode())
        hasher.update(b"\n")
    return hasher.hexdigest(), len(items)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: db_digest.py DUMP_DIR")
    folder = sys.argv[1]
    sections = {}
    header = []
    section = None
    with open(f"{folder}/design.def") as stream:
        for line in stream:
            words = line.split()
            if section is None and words and words[0] in SECTIONS and len(words) >= 2 and words[-1] == ";" \
                    and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
                section = words[0]
                sections[section] = []
                continue
            if section is not None:
                if words[:2] == ["END", section]:
                    section = None
                    continue
                sections[section].append(line)
                continue
            if words and not line.startswith("#"):
                header.append(" ".join(words))
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            sys.exit(f"db_digest: {folder}/design.def has no {name} section")
    results = {"header": digest(header)}
    results["cells"] = digest(statements(sections["COMPONENTS"]))
    results["pins"] = digest(statements(sections.get("PINS", [])))
    results["vias"] = digest(statements(sections.get("VIAS", [])))
    results["blockages"] = digest(statements(sections.get("BLOCKAGES", [])))
    for name, label in (("NETS", "nets"), ("SPECIALNETS", "special")):
        heads = []
        segments = []
        for statement in statements(sections.get(name, [])):
            head, wiring = split_net(statement)
            net = head.split()[1]
            connections = re.findall(r"\( [^)]* \)", head)
            heads.append(net + " " + " ".join(sorted(connections)) + " " + re.sub(r"\( [^)]* \)", "", head))
            segments.extend(net + " " + segment for segment in wiring)
        results[label] = digest(heads)
        results[label + "_wiring"] = digest(segments)
    with open(f"{folder}/guides.txt") as stream:
        results["guides"] = digest([line.strip() for line in stream if line.strip()])
    for key, (value, count) in results.items():
        print(f"{key} {count} {value}")


if __name__ == "__main__":
    main()
