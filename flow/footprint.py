import hashlib
import sys

USAGE = """usage: footprint.py extract LEF PINS RELEASE > FOOTPRINT
       footprint.py check LEF PINS FOOTPRINT REPORT"""

HEADER = "# written by flow/footprint.py extract"


def statements(lines):
    """The LEF's statements without comments, one a line as the abstract writer puts them."""
    for line in lines:
        text = line.split("#")[0].strip()
        if text:
            yield text


def parse(lines):
    """Outline, pins and obstructions of the one macro of a LEF."""
    macro = {"head": [], "pins": {}, "order": [], "obs": []}
    pin = None
    in_obs = False
    layer = None
    for text in statements(lines):
        words = text.replace(";", " ").split()
        if words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"shape": [], "antenna": []}
            macro["order"].append(pin)
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin:
            kind = "antenna" if words[0].startswith("ANTENNA") else "shape"
            macro["pins"][pin][kind].append(text)
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END" and len(words) == 1:
            in_obs = False
        elif in_obs and words[0] == "LAYER":
            layer = words[1]
        elif in_obs:
            macro["obs"].append(f"{layer} {text}")
        else:
            macro["head"].append(text)
    if not macro["pins"]:
        raise ValueError("no pins found")
    return macro


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def extract(lef_path, pins_path, release):
    with open(lef_path) as file:
        body = list(statements(file))
    parse(body)
    print(f"{HEADER} from the LEF and pin order of {release}; not edited by hand")
    print(f"# pin order sha256 {digest(pins_path)}")
    for text in body:
        print(text)


def check(lef_path, pins_path, footprint_path, report_path):
    findings = []
    with open(footprint_path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith(HEADER):
        print(f"FOOTPRINT FAIL: {footprint_path} is not a footprint written by extract")
        return 1
    order_sum = None
    for line in lines[:3]:
        if line.startswith("# pin order sha256 "):
            order_sum = line.split()[-1]
    if order_sum is None:
        print(f"FOOTPRINT FAIL: {footprint_path} holds no pin order checksum")
        return 1
    reference = parse(lines)
    with open(lef_path) as file:
        layout = parse(file)

    if digest(pins_path) != order_sum:
        findings.append(f"pin order {pins_path} differs from the reference's (sha256 {order_sum})")
    if layout["head"] != reference["head"]:
        for old, new in zip(reference["head"], layout["head"]):
            if old != new:
                findings.append(f"macro statement '{new}' is '{old}' in the reference")
                break
        else:
            findings.append("the macro's statements differ in number")
    if layout["order"] != reference["order"]:
        findings.append("the pins differ in names or order")
    antenna = []
    for name in reference["order"]:
        if name not in layout["pins"]:
            continue
        old, new = reference["pins"][name], layout["pins"][name]
        if old["shape"] != new["shape"]:
            findings.append(f"pin {name}: direction, use or shapes differ")
        if old["antenna"] != new["antenna"]:
            antenna.append(name)
    added = sorted(set(layout["obs"]) - set(reference["obs"]))
    removed = sorted(set(reference["obs"]) - set(layout["obs"]))

    with open(report_path, "w") as report:
        report.write(f"pins {len(layout['order'])}, reference {len(reference['order'])}\n")
        report.write(f"pins whose antenna figures differ: {len(antenna)}\n")
        for name in antenna:
            report.write(f"  {name}\n")
            for line in reference["pins"][name]["antenna"]:
                report.write(f"    was {line}\n")
            for line in layout["pins"][name]["antenna"]:
                report.write(f"    now {line}\n")
        report.write(f"obstruction shapes added: {len(added)}\n")
        for text in added:
            report.write(f"  {text}\n")
        report.write(f"obstruction shapes removed: {len(removed)}\n")
        for text in removed:
            report.write(f"  {text}\n")
        for text in findings:
            report.write(f"finding: {text}\n")

    for text in findings:
        print(f"footprint: {text}")
    print(f"footprint: {len(antenna)} pins with other antenna figures, "
          f"{len(added)} obstruction shapes added and {len(removed)} removed ({report_path})")
    if findings:
        print(f"FOOTPRINT FAIL: {len(findings)} findings")
        return 1
    print("FOOTPRINT PASS: outline, pins, pin shapes and pin order equal the reference")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "extract":
        extract(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "check":
        sys.exit(check(*sys.argv[2:]))
    else:
        print(USAGE)
        print("FOOTPRINT FAIL: wrong arguments")
        sys.exit(2)
