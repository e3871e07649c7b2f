#!/usr/bin/env python3
# Document parse check

import sys

import docutils.core
import docutils.utils

failed = 0
for path in sys.argv[1:]:
    print(f"docs: parsing {path}")
    with open(path, encoding="utf-8") as handle:
        text = handle.read()

    # report warnings and errors, but stop nothing until every file is read
    settings = {"report_level": docutils.utils.Reporter.WARNING_LEVEL, "halt_level": 5, "warning_stream": sys.stdout}
    document = docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    problems = [node for node in document.traverse() if node.tagname == "system_message" and int(node["level"]) >= 2]
    if problems:
        failed += 1
        print(f"docs: FAIL {path}: {len(problems)} problems")

if not sys.argv[1:]:
    print("docs: FAIL no files given")
    sys.exit(1)
print("docs: FAIL" if failed else "docs: PASS")
sys.exit(1 if failed else 0)
