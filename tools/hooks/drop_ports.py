#!/usr/bin/env python3
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header_end = text.index(";")
header = text[:header_end]
for name in names:
    header = re.sub(r"(\(|,)\s*\\?%s\s*(?=[,)])" % re.escape(name), r"\1", header)
header = re.sub(r"\(\s*,", "(", header)
header = re.sub(r",\s*,", ",", header)
header = re.sub(r",\s*\)", ")", header)
body = text[header_end:]
# The ports become plain nets, so their drivers stay connected.
for name in names:
    body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?\\?%s\s*;\s*$" % re.escape(name),
                  lambda match: "  wire %s%s;" % (match.group(1) or "", name), body, flags=re.M)
sys.stdout.write(header + body)
