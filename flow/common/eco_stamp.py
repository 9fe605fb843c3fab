#!/usr/bin/env python3
# ECO stage stamp

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stage_guard import MISSING, sha256_text  # noqa: E402

BASE_FILES = ["6_final.odb", "6_final.sdc", "6_final.spef"]
RESULT_FILES = ["6_final.odb", "6_final.gds", "6_final.v", "6_final.sdc", "6_final.spef"]
STAMP = "6_eco.sha256"
PENDING = "pending.sha256"

# Exit status of a check that finds the stage out of date
STALE = 3


class StampError(Exception):
    pass


def say(text):
    print(f"eco_stamp: {text}", flush=True)


def digest_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Hash the base results, the script and the settings
def current_entries(options):
    entries = {}
    for name in BASE_FILES:
        path = options.base / name
        if not path.is_file():
            raise StampError(f"{path} does not exist")
        entries[f"base/{name}"] = digest_file(path)
    if not options.script.is_file():
        raise StampError(f"{options.script} does not exist")
    entries[f"script/{options.script.name}"] = digest_file(options.script)
    for extra in options.extra:
        if not extra.is_file():
            raise StampError(f"{extra} does not exist")
        entries[f"script/{extra.name}"] = digest_file(extra)
    for source in options.input:
        if not source.is_file():
            raise StampError(f"{source} does not exist")
        entries[f"input/{source.name}"] = digest_file(source)
    for setting in options.settings:
        name, separator, value = setting.partition("=")
        if not separator or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            raise StampError(f"'{setting}' is not a VAR=VALUE setting")
        entries[f"setting/{name}"] = sha256_text(value.strip())
    return entries


def read_entries(path):
    if not path.is_file():
        return None
    entries = {}
    for line in path.read_text().splitlines():
        digest, separator, label = line.partition("  ")
        if not separator or not re.fullmatch(r"[0-9a-f]{64}|" + MISSING, digest):
            raise StampError(f"unparsed line in {path}: {line!r}")
        entries[label] = digest
    return entries


def write_entries(path, entries):
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_suffix(".tmp")
    temporary.write_text("".join(f"{digest}  {label}\n" for label, digest in sorted(entries.items())))
    temporary.replace(path)


def changed_labels(old, new):
    changed = sorted(label for label in old.keys() | new.keys() if old.get(label) != new.get(label))
    shown = ", ".join(changed[:4])
    if len(changed) > 4:
        shown += f" and {len(changed) - 4} more"
    return shown


def missing_results(options):
    return [name for name in RESULT_FILES if not (options.results / name).is_file()]


# Decide whether the stage must run
def check(options):
    entries = current_entries(options)
    stamp_path = options.stamps / STAMP
    stamp = read_entries(stamp_path)
    missing = missing_results(options)
    if stamp is None:
        decision = "not built"
    elif stamp != entries:
        decision = f"changed ({changed_labels(stamp, entries)})"
    elif missing:
        decision = f"incomplete (no {', '.join(missing)})"
    else:
        say(f"{options.results} is current, skipping the ECO")
        return 0
    if stamp_path.is_file():
        stamp_path.unlink()
    write_entries(options.stamps / PENDING, entries)
    say(f"{options.results}: {decision}, running the ECO")
    return STALE


# Stamp the stage once it has run
def record(options):
    entries = current_entries(options)
    missing = missing_results(options)
    if missing:
        raise StampError(f"{options.results} has no {', '.join(missing)}")
    pending_path = options.stamps / PENDING
    pending = read_entries(pending_path)
    if pending is not None and pending != entries:
        say(f"inputs changed while the ECO ran ({changed_labels(pending, entries)}), no stamp")
        return 0
    write_entries(options.stamps / STAMP, entries)
    if pending_path.is_file():
        pending_path.unlink()
    say(f"stamped {options.stamps / STAMP}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Redo the ECO stage when the content of its inputs changes.")
    parser.add_argument("mode", choices=["check", "record"],
                        help=f"check exits with {STALE} when the stage must run, record stamps it")
    parser.add_argument("--base", type=Path, required=True, help="results folder of the base variant")
    parser.add_argument("--results", type=Path, required=True, help="results folder of the ECO variant")
    parser.add_argument("--stamps", type=Path, required=True, help="stamp folder of the ECO variant")
    parser.add_argument("--script", type=Path, required=True, help="the ECO script")
    parser.add_argument("--extra", type=Path, action="append", default=[],
                        help="a script that the ECO sources, such as the level's edit")
    parser.add_argument("--input", type=Path, action="append", default=[],
                        help="another file that the ECO reads, such as a macro's view")
    parser.add_argument("settings", nargs="*", metavar="VAR=VALUE", help="settings that the ECO reads")
    options = parser.parse_intermixed_args()
    try:
        return check(options) if options.mode == "check" else record(options)
    except (StampError, OSError) as error:
        say(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
