# Copy a Liberty file without the cells whose names match a pattern
import sys, re, gzip
src, dst, pattern = sys.argv[1], sys.argv[2], re.compile(sys.argv[3])
text = (gzip.open if src.endswith('.gz') else open)(src, 'rt').read()
out, pos = [], 0
for m in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
    if m.start() < pos: continue
    if not pattern.match(m.group(1)): continue
    depth, i = 0, m.end() - 1
    while True:
        if text[i] == '{': depth += 1
        elif text[i] == '}':
            depth -= 1
            if depth == 0: break
        i += 1
    out.append(text[pos:m.start()]); pos = i + 1
out.append(text[pos:])
open(dst, 'w').write(''.join(out))
