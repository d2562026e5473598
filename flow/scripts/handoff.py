import argparse
import hashlib
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder that receives the files and the manifest")
parser.add_argument("--level", required=True)
parser.add_argument("files", nargs="+", metavar="SOURCE=NAME")
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff {args.level}: {message}")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


# COMMIT
commit = git("rev-parse", "HEAD").strip()
if len(commit) != 40:
    fail(f"git gave no commit ({commit!r})")
changed = git("status", "--porcelain", "--untracked-files=no").strip()

# COPY
# The folder is emptied first, so that no file of an earlier hand-off is listed
if os.path.isdir(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)
rows = []
for pair in args.files:
    source, separator, name = pair.partition("=")
    if not separator or not name or os.sep in name:
        fail(f"'{pair}' is not SOURCE=NAME")
    if not os.path.isfile(source):
        fail(f"{source} is missing")
    target = os.path.join(args.out, name)
    shutil.copyfile(source, target)
    size = os.path.getsize(target)
    if size == 0:
        fail(f"{source} is empty")
    digest = hashlib.sha256()
    with open(target, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    rows.append((name, size, digest.hexdigest(), source))

# MANIFEST
# Written last and by rename, so that a manifest exists only beside a complete set
lines = [f"# {args.level} hand-off from commit {commit}" + (" with local changes" if changed else "")]
lines.append("# file\tbytes\tsha256\tsource")
lines += [f"{name}\t{size}\t{sha}\t{source}" for name, size, sha, source in rows]
manifest = os.path.join(args.out, "manifest.txt")
with open(manifest + ".tmp", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(manifest + ".tmp", manifest)
print(f"handoff {args.level}: {len(rows)} files in {args.out}, commit {commit}")
