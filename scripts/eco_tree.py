#!/usr/bin/env python3
"""Copy of the tree with the patches of a change made as an ECO

Copies every file that git tracks in the tree (or, with --all-files, every file in it) into a folder of its own,
then applies each patch there with patch -p1, in the order given and with no fuzz, so that a patch whose context
has changed on the main line does not apply at a guessed place. A patch that no longer applies stops the copy with
its name and the hunks that failed, and the folder is removed, so that nothing is built from a half-patched tree.
"""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path


def tracked_files(tree, all_files):
    """Files of the tree, relative to it"""
    if all_files:
        files = []
        for folder, _, names in os.walk(tree):
            for name in names:
                files.append(os.path.relpath(os.path.join(folder, name), tree))
        return sorted(files)
    result = subprocess.run(["git", "-C", str(tree), "ls-files", "-z"], capture_output=True)
    if result.returncode != 0:
        sys.exit("eco_tree: FAIL %s is no git checkout: %s" % (tree, result.stderr.decode().strip()))
    return sorted(name for name in result.stdout.decode().split("\0") if name)


def source_commit(tree):
    """Commit of the tree, marked -dirty where tracked files differ from it"""
    head = subprocess.run(["git", "-C", str(tree), "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "none"
    dirty = subprocess.run(["git", "-C", str(tree), "diff", "--quiet", "HEAD", "--"], capture_output=True)
    return head.stdout.strip() + ("-dirty" if dirty.returncode else "")


def run_patch(patch, folder, dry_run):
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-r", "-",
               "-d", str(folder), "-i", str(Path(patch).resolve())]
    if dry_run:
        command.insert(1, "--dry-run")
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tree", default=".", help="tree to copy (default: the current folder)")
    parser.add_argument("--all-files", action="store_true", help="copy every file, not only those that git tracks")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    parser.add_argument("--name", default="", help="name of the change, for the messages")
    args = parser.parse_args()

    tree = Path(args.tree)
    out = Path(args.out)
    label = "eco_tree%s" % (" " + args.name if args.name else "")
    for patch in args.patch:
        if not Path(patch).is_file():
            sys.exit("%s: FAIL patch %s is missing" % (label, patch))

    files = tracked_files(tree, args.all_files)
    if out.exists() or out.is_symlink():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in files:
        source = tree / name
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            os.symlink(os.readlink(source), target)
        elif source.is_file():
            shutil.copy2(source, target)
    print("%s: copied %d files of %s" % (label, len(files), tree))

    record = ["# Copy of the tree with the patches of the change, written by scripts/eco_tree.py",
              "tree %s" % source_commit(tree)]
    for patch in args.patch:
        check = run_patch(patch, out, dry_run=True)
        if check.returncode != 0:
            shutil.rmtree(out)
            print("%s: FAIL %s no longer applies to this tree; the main line has changed where it reaches, so "
                  "the patch must be made again on the main line's files. patch said:" % (label, patch))
            for line in (check.stdout + check.stderr).splitlines():
                print("    " + line)
            sys.exit(1)
        applied = run_patch(patch, out, dry_run=False)
        if applied.returncode != 0:
            shutil.rmtree(out)
            print("%s: FAIL %s: %s" % (label, patch, (applied.stdout + applied.stderr).strip()))
            sys.exit(1)
        touched = [line[len("patching file "):] for line in applied.stdout.splitlines()
                   if line.startswith("patching file ")]
        digest = hashlib.sha256(Path(patch).read_bytes()).hexdigest()
        record.append("patch %s sha256 %s: %s" % (patch, digest, " ".join(touched)))
        print("%s: applied %s to %s" % (label, patch, ", ".join(touched)))
    (out / "eco_tree.txt").write_text("\n".join(record) + "\n")


if __name__ == "__main__":
    main()
