#!/usr/bin/env python3
"""Named revisions of the block, as listed in revisions.txt at the repository's root.

Usage: revisions.py [--list FILE] commit NAME | name | worktree NAME DIR | tags | check
"""
import argparse
import os
import re
import subprocess
import sys

LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "revisions.txt")
NAME = re.compile(r"^[A-Za-z0-9][A-Za-z0-9._-]*$")
COMMIT = re.compile(r"^[0-9a-f]{40}$")


class ListError(Exception):
    pass


def git(*arguments, cwd=None):
    return subprocess.run(["git", *arguments], cwd=cwd, capture_output=True, text=True)


def git_output(*arguments, cwd=None):
    result = git(*arguments, cwd=cwd)
    if result.returncode != 0:
        raise ListError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def read_list(path):
    """Rows of name, commit, content and sign-off, in the order of the file."""
    rows = []
    names = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            if len(fields) < 4:
                raise ListError(f"{path} line {number}: four columns expected, name, commit, content and sign-off")
            name, commit, content, signoff = fields
            if not NAME.match(name) or git("check-ref-format", f"refs/tags/{name}").returncode != 0:
                raise ListError(f"{path} line {number}: '{name}' can't be a tag name")
            if not COMMIT.match(commit):
                raise ListError(f"{path} line {number}: '{commit}' is not a full commit hash")
            if name in names:
                raise ListError(f"{path} line {number}: {name} is listed twice")
            names.add(name)
            rows.append({"name": name, "commit": commit, "content": content, "signoff": signoff})
    if not rows:
        raise ListError(f"{path}: no revisions listed")
    return rows


def lookup(rows, name):
    for row in rows:
        if row["name"] == name:
            return row
    raise ListError(f"no revision {name} in the list")


def has_changes(tree="."):
    # without optional locks, so that reading another worktree never writes its index
    status = git_output("--no-optional-locks", "status", "--porcelain", "--untracked-files=no", cwd=tree)
    return status != ""


def checkout_name(rows):
    """The listed name of HEAD, or its short hash, with -dirty for local changes."""
    head = git_output("rev-parse", "HEAD")
    dirty = has_changes()
    for row in rows:
        if row["commit"] == head and not dirty:
            return row["name"]
    return git_output("rev-parse", "--short", "HEAD") + ("-dirty" if dirty else "")


def worktree(rows, name, directory):
    """Check out a listed revision as a worktree, or reuse one that is already at its commit."""
    commit = lookup(rows, name)["commit"]
    if git_output("rev-parse", "HEAD") == commit:
        raise ListError(f"the checkout is {name} itself, so make builds it here")

    if os.path.exists(os.path.join(directory, ".git")):
        found = git_output("rev-parse", "HEAD", cwd=directory)
        if found != commit:
            raise ListError(f"{directory} is at {found}, not at {name} ({commit}); remove it with git worktree remove")
        if has_changes(directory):
            raise ListError(f"{directory} has local changes, so it is not {name} as listed")
        print(f"{name}: reusing {directory} at {commit}")
        return

    if git("cat-file", "-e", f"{commit}^{{commit}}").returncode != 0:
        raise ListError(f"{name}: commit {commit} is not in this repository")
    os.makedirs(os.path.dirname(os.path.abspath(directory)), exist_ok=True)
    git_output("worktree", "add", "-q", "--detach", directory, commit)
    print(f"{name}: checked out {commit} in {directory}")


def tags(rows):
    """Make each listed annotated tag that is missing, and fail on one that points elsewhere."""
    status = 0
    for row in rows:
        name, commit = row["name"], row["commit"]
        found = git("rev-parse", "-q", "--verify", f"refs/tags/{name}^{{commit}}")
        if found.returncode == 0:
            if found.stdout.strip() == commit:
                print(f"tag {name} kept, at {commit}")
            else:
                print(f"FAIL tag {name} points at {found.stdout.strip()}, but the list gives {commit}")
                status = 1
            continue
        message = f"{name}: {row['content']} revision, signed off by {row['signoff']}"
        made = git("tag", "-a", "-m", message, name, commit)
        if made.returncode != 0:
            print(f"FAIL tag {name}: {made.stderr.strip()}")
            status = 1
            continue
        print(f"tag {name} made, at {commit}")
    return status


def check(rows, path):
    """Every listed commit must be in the history of HEAD."""
    if git_output("rev-parse", "--is-shallow-repository") == "true":
        raise ListError("the clone is shallow, so its history can't show the listed commits")
    misses = 0
    for row in rows:
        name, commit = row["name"], row["commit"]
        if git("cat-file", "-e", f"{commit}^{{commit}}").returncode != 0:
            print(f"miss {name}: commit {commit} is not in this repository")
            misses += 1
            continue
        ancestor = git("merge-base", "--is-ancestor", commit, "HEAD")
        if ancestor.returncode == 1:
            print(f"miss {name}: commit {commit} is not in the history of HEAD")
            misses += 1
        elif ancestor.returncode != 0:
            print(f"miss {name}: commit {commit} could not be compared with HEAD: {ancestor.stderr.strip()}")
            misses += 1
        else:
            print(f"ok {name} {commit}")
    if misses:
        print(f"FAIL revisions {path}: {misses} of {len(rows)} named revisions outside the history of HEAD")
        return 1
    print(f"PASS revisions {path}: {len(rows)} named revisions in the history of HEAD")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", default=os.path.relpath(LIST))
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("commit").add_argument("name")
    commands.add_parser("name")
    place = commands.add_parser("worktree")
    place.add_argument("name")
    place.add_argument("directory")
    commands.add_parser("tags")
    commands.add_parser("check")
    arguments = parser.parse_args()

    try:
        rows = read_list(arguments.list)
        if arguments.command == "commit":
            print(lookup(rows, arguments.name)["commit"])
        elif arguments.command == "name":
            print(checkout_name(rows))
        elif arguments.command == "worktree":
            worktree(rows, arguments.name, arguments.directory)
        elif arguments.command == "tags":
            return tags(rows)
        elif arguments.command == "check":
            return check(rows, arguments.list)
    except (ListError, OSError) as error:
        print(f"FAIL revisions: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
