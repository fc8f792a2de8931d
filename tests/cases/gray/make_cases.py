#!/usr/bin/env python3
"""Gray pointer report cases"""
# Writes the measurement files of this folder, which tests/flow/test_gray_report.py judges.
import pathlib

OUT = pathlib.Path(__file__).parent


def write(name, corner, change=None, drop=None, cross=None):
    lines = [f"corner\t{corner}"]
    for lane in range(3):
        buses = (("write", f"g_lane[{lane}].u_capture/write_pointer", f"g_lane[{lane}].u_frontend/u_write_pointer_sync/stage1"),
                 ("read", f"g_lane[{lane}].u_frontend/read_pointer", f"g_lane[{lane}].u_capture/u_read_pointer_sync/stage1"))
        for kind, source, target in buses:
            bus = f"{kind}{lane}"
            for bit in range(4):
                if drop == (bus, bit):
                    continue
                delay, arrival = 1.2 + 0.1 * bit, -1.5 + 0.1 * bit
                if change and change[0] == (bus, bit):
                    delay, arrival = change[1]
                source_bit = cross[1] if cross and cross[0] == (bus, bit) else bit
                lines.append(f"bit\t{bus}\t{source}[{source_bit}]/CLK\t{target}[{bit}]/D\t{delay}\t{arrival}")
    (OUT / name).write_text("\n".join(lines) + "\n")


write("ss.tsv", "ss_100C_1v60")
write("ff.tsv", "ff_n40C_1v95")
write("slow_bit.tsv", "ss_100C_1v60", change=(("read1", 2), (6.2, -0.9)))
write("wide_spread.tsv", "ss_100C_1v60", change=(("write2", 3), (2.5, 0.2)))
write("missing_bit.tsv", "ss_100C_1v60", drop=("write0", 1))
write("crossed_bit.tsv", "ss_100C_1v60", cross=(("read1", 2), 1))
write("wrong_corner.tsv", "ff_n40C_1v95")
(OUT / "garbled.tsv").write_text((OUT / "ss.tsv").read_text() + "bit\tread0\tonly three fields\n")
