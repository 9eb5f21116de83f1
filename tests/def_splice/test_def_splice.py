#!/usr/bin/env python3
"""Tests of scripts/def_splice.py on the small DEF cases in tests/cases/def_splice_*.def.

The good case must splice the one routed net and copy every other line; each bad case, made from
the good routed file by one edit, must stop the script with its message and leave no output.
"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
# DEF_SPLICE_SCRIPT names another copy of the script, such as a mutant.
SCRIPT = os.environ.get("DEF_SPLICE_SCRIPT", os.path.join(ROOT, "scripts", "def_splice.py"))
BASE = os.path.join(ROOT, "tests", "cases", "def_splice_base.def")
ROUTED = os.path.join(ROOT, "tests", "cases", "def_splice_routed.def")


def run(base, routed, out):
    return subprocess.run([sys.executable, SCRIPT, base, routed, out], capture_output=True, text=True)


def main():
    failures = 0
    with open(BASE) as f:
        base_text = f.read()
    with open(ROUTED) as f:
        routed_text = f.read()
    with tempfile.TemporaryDirectory() as tmp:
        out = os.path.join(tmp, "out.def")

        # Good case.
        result = run(BASE, ROUTED, out)
        ok = result.returncode == 0 and os.path.exists(out)
        if ok:
            with open(out) as f:
                out_text = f.read()
            expected = base_text.replace(
                "    - opened ( u2 Y ) ( eco_buf A ) + USE SIGNAL ;\n",
                "    - opened ( u2 Y ) ( eco_buf A ) + USE SIGNAL\n"
                "      + ROUTED M2 ( 12509 5211 ) ( 20509 * )\n"
                "      NEW M1 ( 12509 5211 ) VIA12\n"
                "      NEW M1 ( 20509 5211 ) VIA12 ;\n")
            ok = out_text == expected and "1 nets took their wiring" in result.stdout
        print(f"{'pass' if ok else 'FAIL'}: good case splices one net and copies the rest")
        failures += not ok

        bad_cases = {
            "routed net without wiring": (
                routed_text.replace(
                    "USE SIGNAL\n      + ROUTED M2 ( 12509 5211 ) ( 20509 * )\n"
                    "      NEW M1 ( 12509 5211 ) VIA12\n      NEW M1 ( 20509 5211 ) VIA12 ;",
                    "USE SIGNAL ;"),
                "has no wiring in the routed file"),
            "pins differ": (
                routed_text.replace("- opened ( u2 Y ) ( eco_buf A )", "- opened ( u1 Y ) ( eco_buf A )"),
                "pins differ"),
            "count disagrees": (
                routed_text.replace("NETS 3 ;", "NETS 4 ;"),
                "declares 4 entries and holds 3"),
            "net missing from the base": (
                routed_text.replace("NETS 3 ;", "NETS 4 ;").replace(
                    "END NETS", "    - ghost ( u1 Y ) ( u2 A ) + USE SIGNAL ;\nEND NETS"),
                "not in the base"),
            "wired base net routed again": (
                routed_text.replace("NETS 3 ;", "NETS 4 ;").replace(
                    "END NETS",
                    "    - held ( u1 Y ) ( u2 A ) + USE SIGNAL\n"
                    "      + ROUTED M3 ( 4509 5211 ) ( * 9000 ) ;\nEND NETS"),
                "had wiring in the base and was routed again"),
            "nothing to splice": (base_text, "has no wiring in the routed file"),
        }
        for name, (text, message) in bad_cases.items():
            if text == routed_text:
                print(f"FAIL: bad case '{name}' did not change the routed file")
                failures += 1
                continue
            bad = os.path.join(tmp, "bad.def")
            with open(bad, "w") as f:
                f.write(text)
            if os.path.exists(out):
                os.remove(out)
            result = run(BASE, bad, out)
            ok = result.returncode == 1 and message in result.stderr and not os.path.exists(out)
            print(f"{'pass' if ok else 'FAIL'}: bad case '{name}' stops the splice"
                  + ("" if ok else f" (rc {result.returncode}, {result.stderr.strip()})"))
            failures += not ok
    print(f"def_splice tests: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
