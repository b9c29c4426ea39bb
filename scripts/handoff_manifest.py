#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/handoff_manifest.py HANDOFF_DIR STAGE:SOURCE:NAME ...
import argparse
import hashlib
import pathlib
import subprocess
import sys

MANIFEST = "MANIFEST.tsv"
COLUMNS = ("file", "bytes", "sha256", "stage", "source", "commit")
REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


# HEAD, marked -dirty when a tracked file differs from it
def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=REPOSITORY,
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=REPOSITORY,
                                 capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise RuntimeError(f"no commit from git in {REPOSITORY}: {error}")
    return f"{head}-dirty" if changes.strip() else head


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+", metavar="STAGE:SOURCE:NAME")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    manifest = folder / MANIFEST
    manifest.unlink(missing_ok=True)

    problems = []
    listed = {}
    for view in arguments.views:
        fields = view.split(":")
        if len(fields) != 3 or not all(fields):
            problems.append(f"{view}: not STAGE:SOURCE:NAME")
            continue
        stage, source, name = fields
        path = folder / name
        if name in listed:
            problems.append(f"{path}: listed twice")
        elif not path.is_file():
            problems.append(f"{path}: missing (from {source})")
        elif path.stat().st_size == 0:
            problems.append(f"{path}: empty (from {source})")
        listed[name] = (stage, source)

    if folder.is_dir():
        for path in sorted(folder.rglob("*")):
            name = path.relative_to(folder).as_posix()
            if path.is_file() and name != MANIFEST and name not in listed:
                problems.append(f"{path}: not an expected view")

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"FAIL: no {manifest} written")
        return 1

    try:
        revision = commit()
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1

    with open(manifest, "w") as stream:
        print("\t".join(COLUMNS), file=stream)
        for name, (stage, source) in sorted(listed.items()):
            path = folder / name
            print("\t".join([name, str(path.stat().st_size), sha256(path), stage, source, revision]), file=stream)
    print(f"{manifest}: {len(listed)} files, commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
