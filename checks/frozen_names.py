# ----------------------------------------------------------------------------
# frozen_names.py : frozen-table exceptions against the layouts they name
# ----------------------------------------------------------------------------

import re
import sys
import tomllib


def components(def_path):
    places = {}
    inside = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    places[match.group(1).replace("\\", "")] = place.groups() if place else None
    if not inside:
        raise SystemExit(f"FAIL {def_path} has no COMPONENTS section")
    return places


# A removed cell is named in the start layout, a new register in the
# revision's and a moved cell in both at different places, so an exception
# found in neither, or in both at one place, matches nothing.
def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: frozen_names.py FROZEN_TOML FINAL_DEF")
    frozen_path, final_path = sys.argv[1:]
    with open(frozen_path, "rb") as file:
        frozen = tomllib.load(file)["frozen"]
    start = components(frozen["start"])
    final = components(final_path)
    unmatched = []
    for name in frozen.get("except", []):
        removed = name in start and name not in final
        added = name in final and name not in start
        moved = name in start and name in final and start[name] != final[name]
        if removed:
            kind = "removed"
        elif added:
            kind = "added"
        elif moved:
            kind = "moved"
        else:
            kind = "in both" if name in start else "in neither"
            unmatched.append(name)
        print(f"{kind:10} {name}")
    count = len(frozen.get("except", []))
    if unmatched:
        print(f"frozen_names {len(unmatched)} of {count} exceptions match no removed, added or moved cell: "
              f"{', '.join(unmatched)} FAIL")
        return 1
    print(f"frozen_names {count} exceptions, each a cell removed from the start, added to it or moved, pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
