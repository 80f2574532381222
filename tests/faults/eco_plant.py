#!/usr/bin/env python3
"""Deliberate test bugs in the top after its ECO, planted in the patched copy that make eco-src writes."""
import pathlib
import sys

SOURCE = pathlib.Path("build/lbt_top_eco/src/rtl/top")

BUGS = {
    # A beam packet ends after beat 1, so the mantissas of beat 2 are never sent
    "r3_two_beat_packet": ("lbt_result_stream.sv",
                           "assign last_beat = (head_kind != KIND_BEAM) | (beat == 2'd2);",
                           "assign last_beat = (head_kind != KIND_BEAM) | (beat == 2'd1);"),
    # STATUS.paused no longer waits for the running scan
    "s1_pause_ignores_scan": ("lbt_slot_ctrl.sv",
                              "assign status = {ctl_acc, buffer_busy, scan_running, pause & ~scan_running & ~buffer_busy};",
                              "assign status = {ctl_acc, buffer_busy, scan_running, pause & ~buffer_busy};"),
    # res_tvalid ignores the announcement of a core reset again
    "stream_ignores_announce": ("lbt_result_stream.sv",
                                "assign res_tvalid = tvalid_q & ~rst & ~announce;",
                                "assign res_tvalid = tvalid_q & ~rst;"),
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in BUGS:
        sys.exit(f"usage: eco_plant.py {'|'.join(BUGS)}")
    name, old, new = BUGS[sys.argv[1]]
    path = SOURCE / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"eco_plant: {path} does not hold the line to change exactly once")
    path.write_text(text.replace(old, new))
    print(f"eco_plant: {sys.argv[1]} planted in {path}")


if __name__ == "__main__":
    main()
