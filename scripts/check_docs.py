#!/usr/bin/env python3
import io
import re
import sys
from pathlib import Path

import docutils.core
from docutils import nodes
from docutils.parsers.rst import Directive, directives, roles

doc_dir = Path(sys.argv[1])
problems = []
doc_targets = []


def doc_role(name, rawtext, text, lineno, inliner, options={}, content=[]):
    match = re.match(r"^(?:.*<)?([^<>]+?)>?$", text)
    doc_targets.append((inliner.document.current_source, lineno, match.group(1)))
    return [nodes.literal(rawtext, text)], []


class TocTree(Directive):
    has_content = True
    option_spec = {"maxdepth": directives.nonnegative_int, "caption": directives.unchanged,
                   "hidden": directives.flag, "numbered": directives.flag}

    def run(self):
        for entry in self.content:
            if entry.strip():
                doc_targets.append((self.state.document.current_source, self.lineno, entry.strip()))
        return []


roles.register_local_role("doc", doc_role)
directives.register_directive("toctree", TocTree)

files = sorted(doc_dir.glob("*.rst"))
if not files:
    problems.append(f"no .rst files in {doc_dir}")
for path in files:
    messages = io.StringIO()
    try:
        docutils.core.publish_doctree(
            path.read_text(), source_path=str(path),
            settings_overrides={"report_level": 1, "halt_level": 5, "warning_stream": messages,
                                "file_insertion_enabled": False})
    except Exception as error:
        problems.append(f"{path}: {error}")
    problems += [line for line in messages.getvalue().splitlines() if line.strip()]

names = {path.stem for path in files}
for source, line, target in doc_targets:
    if target not in names:
        problems.append(f"{source}:{line}: :doc: target {target} does not exist")

toctree_entries = {target for source, line, target in doc_targets if source and source.endswith("index.rst")}
for name in sorted(names - {"index"} - toctree_entries):
    problems.append(f"{name}.rst is not in the toctree of index.rst")

for problem in problems:
    print("FAIL", problem)
print(f"check_docs: {len(files)} files, {len(doc_targets)} references, {len(problems)} problems")
sys.exit(1 if problems else 0)
