#!/usr/bin/env python3
# ============================================================================
# reset_reason.py
# Reset crossing reasons against the synchronizer RTL
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def modules(rtl):
    """{module name: body} of every module under the RTL folder."""
    found = {}
    for path in sorted(rtl.rglob("*.sv")):
        text = strip_comments(path.read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            found[name] = body
    return found


def instance_module(found, instance):
    """Module of the instance of this name, from the module that holds it."""
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?" + re.escape(instance) + r"\s*\(", re.S)
    owners = [match.group(1) for body in found.values() for match in pattern.finditer(body)
              if match.group(1) in found]
    return owners[0] if len(set(owners)) == 1 else None


def asynchronous(body):
    """True when a flop of the module is cleared or set outside its clock edge."""
    for sensitivity in re.findall(r"\balways(?:_ff)?\s*@\s*\(([^)]*)\)", body):
        if len(re.findall(r"\b(?:posedge|negedge)\b", sensitivity)) > 1:
            return True
    return False


# ============================================================================
# Check
# ============================================================================

def check(configuration, found):
    errors = []
    crossings = [crossing for crossing in tomllib.loads(configuration.read_text()).get("crossing", [])
                 if crossing.get("scheme") == "reset"]
    if not crossings:
        errors.append(f"{configuration}: no crossing of scheme reset")
    for crossing in crossings:
        reason = crossing.get("reason", "").lower()
        for target in crossing.get("to", []):
            parts = target.split(".")
            if len(parts) < 2:
                errors.append(f"{configuration}: {target} names no synchronizer instance")
                continue
            module = instance_module(found, parts[-2])
            if module is None:
                errors.append(f"{configuration}: no single module for instance {parts[-2]} of {target}")
                continue
            if asynchronous(found[module]):
                ok = "asynchronous assertion" in reason
                expected = "asynchronous assertion"
            else:
                ok = "synchronous assertion" in reason and "asynchronous assertion" not in reason
                expected = "synchronous assertion, since its flops have no asynchronous reset"
            state = "pass" if ok else "FAIL"
            print(f"{state} {configuration}: {target} ({module}) needs {expected}")
            if not ok:
                errors.append(f"{configuration}: reason \"{crossing.get('reason', '')}\" does not fit {module}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check each reset crossing's reason against the RTL of its "
                                                 "synchronizer.")
    parser.add_argument("configurations", nargs="+", type=Path)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    args = parser.parse_args()

    found = modules(args.rtl)
    if not found:
        print(f"no module under {args.rtl}")
        print("RESET REASON FAIL")
        return 1
    errors = []
    for configuration in args.configurations:
        if not configuration.is_file():
            errors.append(f"missing {configuration}")
            continue
        errors += check(configuration, found)
    for error in errors:
        print(f"Failed: {error}")
    print("RESET REASON FAIL" if errors else "RESET REASON PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
