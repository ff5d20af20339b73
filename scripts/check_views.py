"""Hold the worst setup and hold slack of a database's views to the figures of its sign-off run."""

import argparse
import json
import pathlib
import re
import sys


def signoff_from_json(path):
    figures = json.loads(path.read_text())["figures"]
    slacks = {}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", name)
        if match:
            check, mode, corner = match.groups()
            slacks[(mode, corner, check)] = 1000 * float(value)
    return slacks


def signoff_from_summary(path):
    """The table 'Slack by mode and corner' of a timing summary, in ps."""
    lines = path.read_text().splitlines()
    try:
        start = lines.index("Slack by mode and corner")
    except ValueError:
        return {}
    borders = [number for number in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[number])][:3]
    if len(borders) < 3:
        return {}
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        padded = line.ljust(spans[-1][1])
        return [padded[begin:end].strip() for begin, end in spans[:-1]] + [padded[spans[-1][0]:].strip()]

    header = cells(lines[borders[0] + 1])
    slacks = {}
    for line in lines[borders[1] + 1:borders[2]]:
        row = dict(zip(header, cells(line)))
        for check, column in (("setup", "Setup WNS"), ("hold", "Hold WNS")):
            if column in row and row[column]:
                slacks[(row["Mode"], row["Corner"], check)] = float(row[column])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", required=True, type=pathlib.Path,
                        help="the sign-off run's report.json or its timing summary (.rst)")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("results", nargs="+", type=pathlib.Path,
                        help="one file a session: MODE CORNER setup PS hold PS")
    arguments = parser.parse_args()

    failures = []
    if not arguments.signoff.is_file():
        signoff = {}
        failures.append(f"no sign-off figures in {arguments.signoff}")
    elif arguments.signoff.suffix == ".json":
        signoff = signoff_from_json(arguments.signoff)
    else:
        signoff = signoff_from_summary(arguments.signoff)
    if arguments.signoff.is_file() and not signoff:
        failures.append(f"no slack table in {arguments.signoff}")

    rows = []
    for path in arguments.results:
        text = path.read_text().strip() if path.is_file() else ""
        match = re.fullmatch(r"(\w+) (SS|TT|FF) setup (\S+) hold (\S+)", text)
        if not match:
            failures.append(f"no figures in {path}")
            continue
        mode, corner = match.group(1), match.group(2)
        for check, value in (("setup", match.group(3)), ("hold", match.group(4))):
            views = float(value)
            reference = signoff.get((mode, corner, check))
            if reference is None:
                failures.append(f"{mode} {corner} {check}: sign-off gives no figure")
                rows.append((mode, corner, check, "-", f"{views:+.2f}", "-", "FAIL"))
                continue
            difference = round(views - reference, 2) + 0.0
            verdict = "pass" if abs(difference) <= arguments.tolerance else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{mode} {corner} {check}: the views give {views:+.2f} ps, "
                                f"sign-off {reference:+.2f} ps, {difference:+.2f} ps apart")
            rows.append((mode, corner, check, f"{reference:+.2f}", f"{views:+.2f}", f"{difference:+.2f}", verdict))

    print(f"{arguments.database}: worst slack of the views against {arguments.signoff}, in ps, "
          f"within {arguments.tolerance} ps")
    print(f"{'mode':6} {'corner':6} {'check':5} {'sign-off':>9} {'views':>9} {'apart':>7}")
    for mode, corner, check, reference, views, difference, verdict in rows:
        print(f"{mode:6} {corner:6} {check:5} {reference:>9} {views:>9} {difference:>7}  {verdict}")
    for failure in failures:
        print(f"FAIL {arguments.database} {failure}")
    if failures:
        sys.exit(1)
    print(f"{arguments.database}: the views time as sign-off does")


if __name__ == "__main__":
    main()
