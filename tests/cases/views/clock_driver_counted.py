# expect: MISS slow pb_rsp_valid - latest rise
# Every arc is moved by the 52 ps that an sg13g2_buf_2 on the clock port adds at the slow corner: the clock
# reaches the registers later, so setup shrinks while hold and clock-to-output grow.
import re

DRIVER = 0.052


def moved(group, sign):
    return re.sub(r'values\("([^"]*)"\)',
                  lambda values: 'values("' + ",".join(f"{float(value) + sign * DRIVER:.5f}"
                                                       for value in values.group(1).split(",")) + '")', group)


def timing(match):
    group = match.group(0)
    if "timing_type : setup_rising;" in group:
        return moved(group, -1)
    if "timing_type : hold_rising;" in group:
        return moved(group, 1)
    if "timing_type : rising_edge;" in group:
        return re.sub(r"cell_(?:rise|fall)\(template_\d+\) \{[^}]*\}", lambda table: moved(table.group(0), 1), group)
    return group


text = re.sub(r"timing\(\) \{(?:[^{}]|\{[^{}]*\})*\}", timing, text)
