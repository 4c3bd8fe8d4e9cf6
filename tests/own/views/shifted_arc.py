# Views folder whose SS model has the setup arc of s_axis_tvalid (rising data) 20 ps too small
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: shifted_arc.py VIEWS OUTPUT")
views, output = sys.argv[1:]
os.makedirs(output, exist_ok=True)
for name in os.listdir(views):
    target = os.path.join(output, name)
    if os.path.lexists(target):
        os.remove(target)
    if name != "culcairn_scu_ss.lib":
        os.symlink(os.path.abspath(os.path.join(views, name)), target)

text = open(os.path.join(views, "culcairn_scu_ss.lib")).read()
pattern = re.compile(r'(pin\("s_axis_tvalid"\)\s*\{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*'
                     r'values\(")([-0-9.]+)', re.S)
found = pattern.search(text)
if not found:
    sys.exit("shifted_arc: no setup arc on s_axis_tvalid")
text = text[:found.start(2)] + f"{float(found[2]) - 20:.5f}" + text[found.end(2):]
open(os.path.join(output, "culcairn_scu_ss.lib"), "w").write(text)
print(f"shifted_arc: s_axis_tvalid setup from {float(found[2]):.2f} to {float(found[2]) - 20:.2f} ps in {output}")
