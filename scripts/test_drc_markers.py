#!/usr/bin/env python3
"""drc_markers.py on a clean report, a report with markers, another cell's report and a file that is no report."""

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_markers.py")

REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <top-cell>{top}</top-cell>
 <categories><category><name>m1.2</name><description>met1 spacing</description></category></categories>
 <cells><cell><name>{top}</name></cell></cells>
 <items>{items}</items>
</report-database>
"""
ITEM = "<item><category>'m1.2'</category><cell>dba</cell><values><value>box: (0,0;1,1)</value></values></item>"


def run(path):
    result = subprocess.run([sys.executable, SCRIPT, "--top", "dba", path], capture_output=True, text=True)
    return result.returncode


def main():
    cases = []
    with tempfile.TemporaryDirectory() as folder:
        for name, text, wanted in (("clean", REPORT.format(top="dba", items=""), 0),
                                   ("one marker", REPORT.format(top="dba", items=ITEM), 1),
                                   ("another cell", REPORT.format(top="other", items=""), 2),
                                   ("no report", "not xml", 2)):
            path = os.path.join(folder, f"{name.replace(' ', '_')}.lyrdb")
            with open(path, "w") as handle:
                handle.write(text)
            code = run(path)
            cases.append(code == wanted)
            print(f"{'ok' if code == wanted else 'FAILED'}  {name}: exit {code}, expected {wanted}")
        code = run(os.path.join(folder, "missing.lyrdb"))
        cases.append(code == 2)
        print(f"{'ok' if code == 2 else 'FAILED'}  missing report: exit {code}, expected 2")
    print(f"drc marker tests: {sum(cases)} passed, {len(cases) - sum(cases)} failed")
    return 0 if all(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
