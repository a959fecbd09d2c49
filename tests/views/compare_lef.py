# ------------------------------------------------------------------
# compare_lef.py   outline and pins of two abstract views
# ------------------------------------------------------------------

import re
import sys

# Antenna figures follow the routing inside and may differ
PIN_KEYS = ("DIRECTION", "USE", "PORT", "LAYER", "RECT", "END")


def read_view(path):
    text = open(path).read()
    size = re.search(r"^  SIZE (.*) ;", text, re.M)
    if size is None:
        print(f"cannot run: no SIZE in {path}")
        sys.exit(2)
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        lines = [line.strip() for line in match.group(2).split("\n")]
        pins[match.group(1)] = [line for line in lines if line.startswith(PIN_KEYS)]
    if not pins:
        print(f"cannot run: no PIN in {path}")
        sys.exit(2)
    return size.group(1), pins


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        print("usage: compare_lef.py OLD.lef NEW.lef [OLD.lef NEW.lef ...]")
        sys.exit(2)
    failed = False
    for old_path, new_path in zip(sys.argv[1::2], sys.argv[2::2]):
        old_size, old_pins = read_view(old_path)
        new_size, new_pins = read_view(new_path)
        differ = sorted(name for name in set(old_pins) | set(new_pins)
                        if old_pins.get(name) != new_pins.get(name))
        same_size = old_size == new_size
        print(f"{new_path}: outline {new_size} against {old_size}, {'equal' if same_size else 'DIFFERENT'}")
        print(f"{new_path}: {len(new_pins)} pins against {len(old_pins)}, {len(differ)} differ in name, "
              f"direction, use, layer or shape{': ' + ' '.join(differ[:10]) if differ else ''}")
        failed = failed or differ or not same_size
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


main()
