#!/usr/bin/env python3
"""Run a layout session and drop the setup results at ff of one mode, func unless DROP_MODE names another."""

import os
import subprocess
import sys

result = subprocess.run(sys.argv[1:], capture_output=True, text=True)
dropping = os.environ.get("CLOCK_MODE") == os.environ.get("DROP_MODE", "func") \
    and os.environ.get("CLOCK_CORNER") == "fast"
for line in result.stdout.splitlines(keepends=True):
    fields = line.split("\t")
    if dropping and fields[0] == "pair" and len(fields) > 3 and fields[3] == "setup":
        continue
    sys.stdout.write(line)
sys.stderr.write(result.stderr)
sys.exit(result.returncode)
