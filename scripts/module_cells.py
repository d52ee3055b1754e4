import collections
import re
import sys

# CELLS PER MODULE
# Reads the hierarchical Yosys stat that synthesis writes (synth_modules.txt) and
# counts each module's cells, with the buffers that ABC inserted kept apart.
text = open(sys.argv[1]).read()
per_module = collections.defaultdict(lambda: [0, 0, 0, 0.0])

for block in re.split(r'\n=== ', text)[1:]:
    name = block.split(' ===', 1)[0].strip().lstrip('\\')
    module = name.split('$')[0]
    cells = 0
    buffers = 0
    area = 0.0
    for match in re.finditer(r'^\s+(\d+)\s+(\S+)\s+(\S+)\s*$', block, re.M):
        count = int(match.group(1))
        cell = match.group(3)
        if not cell.startswith(('sg13g2_', 'RM_')):
            continue
        if cell.startswith('sg13g2_buf_'):
            buffers += count
        else:
            cells += count
            area += float(match.group(2)) if match.group(2) != '-' else 0.0
    entry = per_module[module]
    entry[0] += 1
    entry[1] += cells
    entry[2] += buffers
    entry[3] += area

if not per_module:
    sys.exit(f"no module statistics found in {sys.argv[1]}")

print(f"{'module':<18}{'inst':>5}{'cells':>8}{'per inst':>9}{'abc buf':>8}{'area um2':>11}")
total = [0, 0, 0.0]
rows = sorted(((k, v) for k, v in per_module.items() if k != 'design hierarchy'), key=lambda kv: -kv[1][1])
for module, (instances, cells, buffers, area) in rows:
    print(f"{module:<18}{instances:>5}{cells:>8}{cells // instances:>9}{buffers:>8}{area:>11.0f}")
    total[0] += cells
    total[1] += buffers
    total[2] += area
print(f"{'total':<18}{'':>5}{total[0]:>8}{'':>9}{total[1]:>8}{total[2]:>11.0f}")
