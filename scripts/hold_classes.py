import argparse
import csv
import sys

CLASSES = [
    "coefficient transfers, shadow to active registers",
    "accumulator SRAM inputs",
    "scan and scan enable inputs of spare flops",
    "capture SRAMs",
    "coefficient bank SRAM",
    "other scan paths",
    "other functional paths",
]

COLUMNS = ("endpoint", "kind", "launch")


def path_class(row):
    endpoint = row["endpoint"]
    kind = row["kind"]
    launch = row["launch"]
    if (".active_low[" in endpoint or ".active_high[" in endpoint) and ".shadow[" in launch:
        return CLASSES[0]
    if endpoint.startswith("u_estimator.u_accumulators.u_macro/"):
        return CLASSES[1]
    if kind in ("SI", "SE") and endpoint.startswith("spare_"):
        return CLASSES[2]
    if endpoint.startswith("u_capture.") and ".u_macro/" in endpoint:
        return CLASSES[3]
    if endpoint.startswith("u_coef_bank.u_bank.u_macro/"):
        return CLASSES[4]
    if kind in ("SI", "SE"):
        return CLASSES[5]
    return CLASSES[6]


def count(path):
    counts = dict.fromkeys(CLASSES, 0)
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        for row in reader:
            counts[path_class(row)] += 1
    if not sum(counts.values()):
        raise ValueError(f"{path} lists no hold buffer")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", metavar="NAME=TABLE")
    arguments = parser.parse_args()

    names = []
    columns = []
    for item in arguments.tables:
        name, _, path = item.partition("=")
        if not path:
            print(f"FAIL hold_classes: '{item}' is not NAME=TABLE")
            return 1
        try:
            columns.append(count(path))
        except (OSError, ValueError, csv.Error) as error:
            print(f"FAIL hold_classes: {error}")
            return 1
        names.append(name)

    width = max(len(name) for name in CLASSES + ["total"])
    print(f"{'endpoints':{width}s}" + "".join(f"  {name:>6s}" for name in names))
    for name in CLASSES:
        print(f"{name:{width}s}" + "".join(f"  {counts[name]:6d}" for counts in columns))
    print(f"{'total':{width}s}" + "".join(f"  {sum(counts.values()):6d}" for counts in columns))
    print(f"PASS hold_classes: {len(names)} tables, " + ", ".join(
        f"{name} {sum(counts.values())}" for name, counts in zip(names, columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
