#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder: commit, sign-off verdict, checksums")
    parser.add_argument("--dir", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--verdict", required=True, type=Path, help="verdict line of the sign-off run")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
        verdict = args.verdict.read_text().strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: FAIL, {error}")
        return 1
    if not verdict.startswith("SIGNOFF "):
        print(f"manifest: FAIL, {args.verdict} holds no verdict line")
        return 1

    files = sorted(path for path in args.dir.rglob("*") if path.is_file() and path != args.out)
    lines = [
        "Bullhead-RPD hand-off",
        "Written by scripts/manifest.py for make handoff.",
        f"commit {commit}" + (" with uncommitted changes to tracked files" if changed else ""),
        verdict,
        "",
        f"{'sha256':<64}  {'bytes':>12}  file",
    ]
    for path in files:
        lines.append(f"{digest(path)}  {path.stat().st_size:>12}  {path.relative_to(args.dir)}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files, commit {commit[:12]}{' (changed)' if changed else ''}, {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
