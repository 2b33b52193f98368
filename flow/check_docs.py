#!/usr/bin/env python3
"""Parse every reStructuredText document and fail on any docutils error."""
import io
import sys
from pathlib import Path

import docutils.core

failed = 0
files = sorted(Path("doc").glob("*.rst")) + sorted(Path(".").glob("README.rst")) + sorted(Path("runs").glob("*/*.rst"))
for path in files:
    stream = io.StringIO()
    docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                  settings_overrides={"report_level": 2, "halt_level": 5,
                                                      "warning_stream": stream})
    messages = [line for line in stream.getvalue().splitlines() if "(ERROR" in line or "(WARNING" in line or "(SEVERE" in line]
    for line in messages:
        print(line)
    failed += bool(messages)
print("%d passed, %d failed" % (len(files) - failed, failed))
sys.exit(1 if failed else 0)
