# expect: MISS slow pb_req_valid clk setup rise
# The setup arc of a rising pb_req_valid is made 0.1 ns later than the layout's.
import re

match = re.search(r'pin\("pb_req_valid"\) \{(?:(?!pin\().)*?timing_type : setup_rising;\s*'
                  r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)', text, re.S)
text = text[:match.start(1)] + f"{float(match.group(1)) + 0.1:.5f}" + text[match.end(1):]
