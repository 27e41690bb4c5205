import re
import sys

# A copy of a timing model with the first delay table of one pin 5% longer,
# the bad input on which the port timing compare must fail.
source, target = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "vid_data[0]"
text = open(source).read()
start = text.index(f'pin("{pin}")')
table = re.compile(r'(cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)')
match = table.search(text, start)
if not match:
    sys.exit(f"{source}: no cell_rise table on {pin}")
scaled = ",".join(f"{float(value) * 1.05:.5f}" for value in match.group(2).split(","))
open(target, "w").write(text[:match.start(2)] + scaled + text[match.end(2):])
print(f"{target}: cell_rise of {pin} scaled by 1.05")
