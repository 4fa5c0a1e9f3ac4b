"""The project's own rows of signoff/pending, and how an own check judges a miss against them.

A row is a key without a colon, then its reason. The reason starts with the figure the miss was listed at, such as
'65.19% ...' or '35.6 ps ...'. A check passes a miss only where its key is listed and the figure it reads is no
further from the target than the listed one; it then prints PENDING, and the key is added to the file that
$PENDING_STOOD names, so that a run can say which listed misses stood. A listed key under which the check finds no
miss fails, since the row must then be removed. Rows with a colon in their key belong to the sign-off command and are
left alone.

As a command:
  pending.py stood --prefix P [--pending FILE] KEY...   a check that judged a miss in its own words reports the keys
                                                         it passed as listed; every listed key under P must be among
                                                         them, and each must be listed
  pending.py summary FILE                                prints the listed misses that stood in a run, or none
"""
import argparse
import os
import re
import sys

DEFAULT = "signoff/pending"
FIGURE = re.compile(r"^\s*(-?[0-9]+(?:\.[0-9]+)?)")


class PendingError(Exception):
    pass


def rows(path=DEFAULT):
    """The project's own rows, key to reason. A missing file is an error; an empty one has no rows."""
    if not os.path.isfile(path):
        raise PendingError(f"no pending list {path}")
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            if ":" in key:
                continue
            reason = reason.strip()
            if not reason:
                raise PendingError(f"{path}:{number}: row {key} has no reason")
            if key in found:
                raise PendingError(f"{path}:{number}: row {key} is listed twice")
            found[key] = reason
    return found


def listed_figure(reason):
    match = FIGURE.match(reason)
    if not match:
        raise PendingError(f"reason does not start with its figure: {reason[:60]}")
    return float(match.group(1))


def record(keys):
    path = os.environ.get("PENDING_STOOD")
    if not path or not keys:
        return
    with open(path, "a") as handle:
        for key in keys:
            handle.write(key + "\n")


def judge(key, ok, figure, target, path=DEFAULT, tolerance=0.005):
    """Judges one item of an own check: returns ('ok', ''), ('PENDING', the row) or ('FAIL', why, or '')."""
    try:
        reason = rows(path).get(key)
        listed = listed_figure(reason) if reason is not None else None
    except PendingError as error:
        return "FAIL", str(error)
    if ok:
        if reason is not None:
            return "FAIL", f"{path} lists {key}, but nothing fails under it; remove the row"
        return "ok", ""
    if reason is None:
        return "FAIL", ""
    if abs(figure - target) > abs(listed - target) + tolerance:
        return "FAIL", f"worse than the {listed:g} that {path} lists under {key}"
    record([key])
    return "PENDING", f"listed in {path} as {key}: {reason}"


def stood(args):
    try:
        listed = rows(args.pending)
    except PendingError as error:
        print(f"pending: FAIL, {error}")
        return 1
    status = 0
    for key in args.keys:
        if key not in listed:
            print(f"pending: FAIL, {key} was passed as listed, but {args.pending} does not list it")
            status = 1
    for key in sorted(listed):
        if key.startswith(args.prefix) and key not in args.keys:
            print(f"pending: FAIL, {args.pending} lists {key}, but nothing fails under it; remove the row")
            status = 1
    if status == 0:
        for key in sorted(set(args.keys)):
            print(f"PENDING {key}: {listed[key]}")
        record(sorted(set(args.keys)))
    return status


def summary(args):
    keys = []
    if os.path.isfile(args.file):
        with open(args.file) as handle:
            keys = sorted({line.strip() for line in handle if line.strip()})
    if keys:
        print(f"{len(keys)} listed misses stood: {' '.join(keys)}")
    else:
        print("no listed miss stood")
    return 0


def main():
    parser = argparse.ArgumentParser(description="The project's own rows of the pending list.")
    commands = parser.add_subparsers(dest="command", required=True)
    stood_parser = commands.add_parser("stood")
    stood_parser.add_argument("--prefix", required=True, help="the keys this check owns start with this")
    stood_parser.add_argument("--pending", default=DEFAULT)
    stood_parser.add_argument("keys", nargs="*")
    summary_parser = commands.add_parser("summary")
    summary_parser.add_argument("file")
    args = parser.parse_args()
    sys.exit(stood(args) if args.command == "stood" else summary(args))


if __name__ == "__main__":
    main()
