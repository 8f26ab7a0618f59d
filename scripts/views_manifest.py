#!/usr/bin/env python3
# python3 views_manifest.py inputs REPORT FILE...   the sign-off judged these files
# python3 views_manifest.py sums VIEWS_DIR VIEW...  every view is there, then SHA256SUMS
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 24), b""):
            sha.update(chunk)
    return sha.hexdigest()


def inputs(report_path, files):
    with open(report_path) as source:
        report = json.load(source)
    judged = report.get("inputs", {})
    for path in files:
        name = os.path.basename(path)
        recorded = [value for key, value in judged.items() if os.path.basename(key) == name]
        if len(recorded) != 1:
            return f"{report_path} records {len(recorded)} inputs named {name}"
        if digest(path) != recorded[0]:
            return f"{path} is not the {name} that the sign-off in {report_path} judged"
    print(f"views_manifest: sign-off {report.get('verdict', '?')} judged {', '.join(map(os.path.basename, files))}")
    return None


def sums(views_dir, views):
    bad = [view for view in views if not os.path.isfile(os.path.join(views_dir, view))
           or os.path.getsize(os.path.join(views_dir, view)) == 0]
    if bad:
        return "missing or empty: " + ", ".join(bad)
    lines = [f"{digest(os.path.join(views_dir, view))}  {view}\n" for view in views]
    with open(os.path.join(views_dir, "SHA256SUMS"), "w") as out:
        out.writelines(lines)
    print(f"views_manifest: {len(views)} views in {views_dir}, SHA256SUMS written")
    return None


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("inputs", "sums"):
        print("usage: views_manifest.py inputs REPORT FILE... | sums VIEWS_DIR VIEW...")
        return 2
    try:
        failure = (inputs if sys.argv[1] == "inputs" else sums)(sys.argv[2], sys.argv[3:])
    except (OSError, ValueError) as error:
        failure = str(error)
    if failure:
        print(f"views_manifest: FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
