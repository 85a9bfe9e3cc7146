#!/usr/bin/env python3
"""Lay out the source tree of a derivative: the committed files, a patch, and its own cases.

Only files whose content changed are written, so that make in the tree redoes only the
stages whose inputs changed.
"""
import argparse
import filecmp
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# the tree's runs/ is the project's own, so that a recorded sign-off lands there
LINKED = ("runs",)
# the cases are written anew for the derivative's lane count
REPLACED = ("tests/cases",)


def tracked_files(root):
    result = subprocess.run(["git", "-C", str(root), "ls-files", "-z"], capture_output=True, check=False)
    if result.returncode != 0:
        sys.exit(f"derivative tree: {root} is not a git checkout: {result.stderr.decode().strip()}")
    files = [name for name in result.stdout.decode().split("\0") if name]
    return [name for name in files
            if not any(name == top or name.startswith(top + "/") for top in LINKED + REPLACED)]


def commit_of(root):
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("+changes" if changes else "")


def sync(stage, tree):
    written = removed = 0
    wanted = set()
    for path in sorted(stage.rglob("*")):
        if path.is_dir():
            continue
        relative = path.relative_to(stage)
        wanted.add(relative)
        target = tree / relative
        if target.is_file() and not target.is_symlink() and filecmp.cmp(path, target, shallow=False):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.is_symlink():
            target.unlink()
        shutil.copyfile(path, target)
        shutil.copymode(path, target)
        written += 1
    for path in sorted(tree.rglob("*"), reverse=True):
        relative = path.relative_to(tree)
        if relative.parts[0] in ("build",) + LINKED:
            continue
        if path.is_dir() and not path.is_symlink():
            if not any(path.iterdir()):
                path.rmdir()
        elif relative not in wanted:
            path.unlink()
            removed += 1
    return written, removed


def link(path, target):
    if path.is_symlink() and os.readlink(path) == str(target):
        return
    if path.is_symlink() or path.is_file():
        path.unlink()
    elif path.exists():
        sys.exit(f"derivative tree: {path} is a folder, not a link")
    path.symlink_to(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the project's checkout")
    parser.add_argument("--patch", required=True, action="append",
                        help="a patch, applied in the order given; may be repeated")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--name", required=True, help="the derivative's name")
    parser.add_argument("--tree", required=True)
    args = parser.parse_args()

    root = Path(args.root).resolve()
    tree = Path(args.tree)
    tree.mkdir(parents=True, exist_ok=True)

    with tempfile.TemporaryDirectory(dir=tree.parent) as folder:
        stage = Path(folder)
        for name in tracked_files(root):
            source = root / name
            if not source.is_file():
                continue
            target = stage / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
            shutil.copymode(source, target)
        for name in args.patch:
            with open(root / name) as patch:
                subprocess.run(["patch", "-p1", "-s", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(stage)],
                               stdin=patch, check=True)
        cases = subprocess.run([sys.executable, "model/make_cases.py", "--lanes", str(args.lanes),
                                "--out", "tests/cases"], cwd=stage, capture_output=True, text=True)
        if cases.returncode != 0:
            sys.exit(f"derivative tree: the cases were not written:\n{cases.stdout}{cases.stderr}")
        (stage / "derivative.txt").write_text(f"{args.name} {args.lanes} {commit_of(root)}\n")
        written, removed = sync(stage, tree)

    # the tree's results live beside it, and its run records are the project's
    (tree.parent / "work").mkdir(exist_ok=True)
    link(tree / "build", Path("../work"))
    for name in LINKED:
        link(tree / name, root / name)
    print(f"derivative tree: {tree}, {written} files written, {removed} removed, lanes {args.lanes}")


if __name__ == "__main__":
    main()
