#!/usr/bin/env python3
"""Parse every tracked .rst file with docutils and fail on any warning or error."""

import io
import pathlib
import subprocess
import sys

try:
    import docutils.core
    import docutils.readers.standalone
except ImportError as error:
    print(f"rst: docutils cannot be imported ({error})")
    sys.exit(1)

ROOT = pathlib.Path(__file__).resolve().parent.parent
WARNING = 2


class Reader(docutils.readers.standalone.Reader):
    """Standalone reader that hands every system message to a list."""

    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def tracked_files():
    listing = subprocess.run(
        ["git", "-C", str(ROOT), "ls-files", "-z", "--", "*.rst"],
        capture_output=True, text=True, check=True)
    return sorted(name for name in listing.stdout.split("\0") if name)


def check(name):
    path = ROOT / name
    text = path.read_text(encoding="utf-8")

    # halt level 5 lets a severe message through, so every message is collected
    messages = []
    docutils.core.publish_doctree(
        source=text,
        source_path=str(path),
        reader=Reader(messages),
        settings_overrides={
            "report_level": WARNING,
            "halt_level": 5,
            "warning_stream": io.StringIO(),
            "traceback": True,
            "_disable_config": True,
        })

    lines = []
    for message in messages:
        if message["level"] < WARNING:
            continue
        source = message.get("source") or str(path)
        try:
            source = str(pathlib.Path(source).resolve().relative_to(ROOT))
        except ValueError:
            pass
        line = message.get("line") or ""
        kind = message["type"]
        level = message["level"]
        summary = " ".join(message.children[0].astext().split()) if message.children else ""
        lines.append(f"{source}:{line}: ({kind}/{level}) {summary}")
    return lines


def main():
    try:
        names = tracked_files()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"rst: cannot list the tracked files ({error})")
        return 1
    if not names:
        print("rst: git lists no .rst file")
        return 1

    failures = 0
    for name in names:
        try:
            lines = check(name)
        except (OSError, UnicodeDecodeError) as error:
            lines = [f"{name}: cannot be read ({error})"]
        except Exception as error:
            lines = [f"{name}: docutils stopped ({type(error).__name__}: {error})"]
        for line in lines:
            print(line)
        failures += len(lines)

    print(f"rst: {len(names)} files, {failures} messages of level warning or higher")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
