# expect: MISS slow pb_rsp_rdata[21] - latest rise
# The output pin pb_rsp_rdata[21] loses the capacitance by which the model states its wire from the driver to the
# pin, as if the model left that wire out, which makes its clock-to-output about 0.5 ns early at the SDC's load.
import re

match = re.search(r'(pin\("pb_rsp_rdata\[21\]"\) \{\s*direction : output;\s*capacitance : )([0-9.]+)', text)
text = text[:match.start(2)] + "0.0000" + text[match.end(2):]
