import argparse
import re
from pathlib import Path


# The VSS pin shapes on M9 move east by a tenth of the strap pitch; everything else is kept.
def damage(text, shift):
    out = []
    in_vss = False
    layer = None
    moved = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:2] == ["PIN", "VSS"]:
            in_vss = True
        elif words[:2] == ["END", "VSS"]:
            in_vss = False
        elif words and words[0] == "LAYER":
            layer = words[1]
        elif in_vss and layer == "M9" and words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            line = re.sub(r"RECT .*;", f"RECT {x1 + shift:.3f} {y1:.3f} {x2 + shift:.3f} {y2:.3f} ;", line)
            moved += 1
        out.append(line)
    if not moved:
        raise SystemExit("FAIL damage: no VSS pin shape on M9")
    return "".join(out), moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shift", type=float, default=0.54)
    args = parser.parse_args()
    views = Path(args.views).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in views.iterdir():
        if source.name != "esfahan_cnr.lef" and source.is_file():
            (out / source.name).unlink(missing_ok=True)
            (out / source.name).symlink_to(source.resolve())
    text, moved = damage((views / "esfahan_cnr.lef").read_text(), args.shift)
    (out / "esfahan_cnr.lef").write_text(text)
    print(f"damaged abstract: {moved} VSS pin shapes on M9 moved {args.shift} um east")


if __name__ == "__main__":
    main()
