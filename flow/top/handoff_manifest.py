#!/usr/bin/env python3
"""Manifest of the hand-off views: each file's size and checksum, the commit and the sign-off runs."""
import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(tree):
    try:
        head = subprocess.run(["git", "-C", str(tree), "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(tree), "status", "--porcelain"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"{tree}: no commit ({error})")
    return head, "modified" if changes else "clean"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the views")
    parser.add_argument("--root", required=True, type=Path, help="checkout whose build sign-off judged")
    parser.add_argument("--run", action="append", required=True, type=Path, help="a sign-off run folder")
    parser.add_argument("--signed", action="append", default=[], type=Path,
                        help="a source file that a run must list among its inputs with the same checksum")
    parser.add_argument("--source", action="append", default=[], metavar="VIEW=FILE",
                        help="what a view was made from")
    args = parser.parse_args()

    try:
        lines = [f"design\t{args.design}"]
        head, state = commit(args.root)
        lines.append(f"commit\t{head}\t{state}")
        if args.root.resolve() != Path.cwd().resolve():
            head, state = commit(Path.cwd())
            lines.append(f"scripts\t{head}\t{state}")

        recorded = {}
        for run in args.run:
            report = json.loads((run / "report.json").read_text())
            lines.append(f"run\t{os.path.abspath(run)}\t{report['name']}\t{report['verdict']}\tsignoff {report['version']}")
            for name, digest in report["inputs"].items():
                recorded.setdefault(name, set()).add(digest)

        for path in args.signed:
            name = os.path.relpath(os.path.abspath(path), os.path.abspath(args.root))
            if name not in recorded:
                raise ManifestError(f"{name} is not among the inputs of {[str(run) for run in args.run]}")
            if sha256(path) not in recorded[name]:
                raise ManifestError(f"{name} has changed since sign-off read it")
            lines.append(f"signed\t{name}\tsha256 as read by sign-off")

        sources = dict(entry.split("=", 1) for entry in args.source)
        lines.append("file\tbytes\tsha256\tsource")
        for path in sorted(args.dir.iterdir()):
            if path.name == "manifest.txt":
                continue
            lines.append(f"{path.name}\t{path.stat().st_size}\t{sha256(path)}\t{sources.get(path.name, '-')}")
        unknown = set(sources) - {path.name for path in args.dir.iterdir()}
        if unknown:
            raise ManifestError(f"views missing from {args.dir}: {sorted(unknown)}")
    except (OSError, KeyError, ValueError, ManifestError) as error:
        print(f"manifest: FAIL {error}")
        return 1

    (args.dir / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {args.dir / 'manifest.txt'}, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
