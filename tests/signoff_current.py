# ------------------------------------------------------------------
# signoff_current.py   sign-off output against the layout in the build
# ------------------------------------------------------------------

import hashlib
import json
import pathlib
import sys
import tomllib


def main():
    folder, config, layout = sys.argv[1:4]
    report_path = pathlib.Path(folder) / "report.json"
    for path in (report_path, pathlib.Path(config), pathlib.Path(layout)):
        if not path.is_file():
            print(f"missing file {path}")
            sys.exit(2)
    try:
        report = json.loads(report_path.read_text())
        name, inputs = report["name"], report["inputs"]
        key = tomllib.loads(pathlib.Path(config).read_text())["files"]["def"]
    except (ValueError, KeyError, TypeError) as error:
        print(f"cannot read {report_path} or {config}: {error}")
        sys.exit(2)

    # The report is named after the configuration it ran. Another
    # configuration's run can list this DEF among its inputs, as the ECO's
    # frozen start does, so the name is checked first.
    if name != pathlib.Path(config).stem:
        print(f"{folder} holds the sign-off run of {name}, not of {config}")
        sys.exit(1)

    digest = hashlib.sha256(pathlib.Path(layout).read_bytes()).hexdigest()
    if inputs.get(key) != digest:
        print(f"{folder} was run on another layout than {layout}")
        sys.exit(1)


main()
