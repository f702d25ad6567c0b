import re
import sys

# removes output ports (scan chain ends) from a flat netlist, for a comparison against a reference without them
source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(';')
header = text[:header_end]
body = text[header_end:]

for port in ports:
    header = re.sub(r'\s*\b%s\b\s*,' % re.escape(port), '', header)
    header = re.sub(r',\s*\b%s\b\s*\)' % re.escape(port), ')', header)
    body = re.sub(r'^\s*output\s*(\[[^\]]*\])?\s*%s\s*;\s*\n' % re.escape(port), '', body, flags=re.M)
    body = re.sub(r'^\s*assign\s+%s(\[\d+\])?\s*=.*;\s*\n' % re.escape(port), '', body, flags=re.M)
    if re.search(r'\b%s\b' % re.escape(port), header + body):
        sys.exit('port %s is still read or driven in %s' % (port, source))

open(target, 'w').write(header + body)
