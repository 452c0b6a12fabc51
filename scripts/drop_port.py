#!/usr/bin/env python3
import re
import sys

port, path = sys.argv[1], sys.argv[2]
text = open(path).read()
header_end = text.index(");")
header = text[:header_end]
header, count = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
if count != 1:
    sys.exit("drop_port: %s is not a port of %s" % (port, path))
header = re.sub(r",\s*$", "", header)
body = text[header_end:]
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
if count != 1:
    sys.exit("drop_port: no output declaration of %s in %s" % (port, path))
sys.stdout.write(header + body)
