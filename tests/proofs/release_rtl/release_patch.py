#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent.parent
HERE = Path(__file__).resolve().parent


def git_show(commit, name):
    return subprocess.run(["git", "show", f"{commit}:{name}"], cwd=ROOT, check=True,
                          capture_output=True).stdout


def digests(tree, files):
    return "".join(f"{hashlib.sha256((tree / name).read_bytes()).hexdigest()}  {name}\n" for name in files)


def unified_diff(old, new, name):
    # diff exits 1 when the files differ
    result = subprocess.run(["diff", "-u", "--label", f"a/{name}", "--label", f"b/{name}", old, new],
                            capture_output=True, text=True)
    if result.returncode > 1:
        raise SystemExit(result.stderr)
    if not result.stdout:
        return ""
    return f"diff -u a/{name} b/{name}\n" + result.stdout


def patch(tree, patch_file, reverse=False):
    command = ["patch", "-p1", "-F0", "-s", "--no-backup-if-mismatch", "-d", str(tree), "-i", str(patch_file)]
    if reverse:
        command.insert(1, "-R")
    subprocess.run(command, check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", default="1e5c4c0",
                        help="release 1.3, whose rtl/ holds release 1.2's RTL")
    parser.add_argument("--eco-patch", default="eco/slip_clear/rtl.patch",
                        help="release 1.3's RTL patch, as the commit holds it")
    parser.add_argument("--out", type=Path, default=HERE)
    args = parser.parse_args()

    files = json.loads((ROOT / "design.json").read_text())["files"]

    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)

        # release 1.2 from the commit, release 1.3 with the ECO patch applied
        older = scratch / "release_1.2"
        released = scratch / "release_1.3"
        for tree in (older, released):
            for name in files:
                (tree / name).parent.mkdir(parents=True, exist_ok=True)
                (tree / name).write_bytes(git_show(args.commit, name))
        eco_patch = scratch / "eco.patch"
        eco_patch.write_bytes(git_show(args.commit, args.eco_patch))
        patch(released, eco_patch)

        # release 1.4 is the working rtl/, and each change is recorded from the release before
        eco_change = "".join(unified_diff(older / name, released / name, name) for name in files)
        change = "".join(unified_diff(released / name, ROOT / name, name) for name in files)
        if not change:
            raise SystemExit("rtl/ is release 1.3's patched RTL, so there is no change to record")
        eco_file = args.out / "from_release_1.2.patch"
        change_file = args.out / "from_release_1.3.patch"
        eco_file.write_text(eco_change)
        change_file.write_text(change)
        (args.out / "release_1.3.sha256").write_text(digests(released, files))
        (args.out / "release_1.2.sha256").write_text(digests(older, files))

        # both changes taken back from a copy of rtl/ must give release 1.3 and then 1.2 again
        rebuilt = scratch / "rebuilt"
        for name in files:
            (rebuilt / name).parent.mkdir(parents=True, exist_ok=True)
            (rebuilt / name).write_bytes((ROOT / name).read_bytes())
        patch(rebuilt, change_file, reverse=True)
        if digests(rebuilt, files) != digests(released, files):
            raise SystemExit("the recorded change does not take rtl/ back to release 1.3")
        patch(rebuilt, eco_file, reverse=True)
        if digests(rebuilt, files) != digests(older, files):
            raise SystemExit("the ECO's change does not take release 1.3 back to release 1.2")

    for patch_file, text in ((eco_file, eco_change), (change_file, change)):
        changed = sum(line.startswith("diff -u ") for line in text.splitlines())
        print(f"{patch_file.name}: {changed} of {len(files)} files")


if __name__ == "__main__":
    main()
