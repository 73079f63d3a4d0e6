#!/usr/bin/env python3
"""Run the unit benches on broken copies of the RTL (all, or those numbered on the command line); every copy
must fail its bench."""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit_periph" / "mutants"

# file, text, replacement, bench, what it breaks
MUTANTS = [
    ("sic_ring.sv", "west_data[5:0] - 6'd1", "west_data[5:0]", "ring", "hop count decrement"),
    ("sic_ring.sv", "east_next = hop_zero ? 8'h80", "east_next = hop_zero ? 8'h40", "ring", "response header"),
    ("sic_ring.sv", "ring_out_valid <= west_valid;", "ring_out_valid <= ring_in_valid;", "ring", "two-cycle latency"),
    ("sic_ring.sv", "8'h09: read_value = ring_write_count[7:0];", "8'h09: read_value = ring_write_count[15:8];",
     "ring", "register map"),
    ("sic_ring.sv", "core_status <= status_event | (core_status & ~clear_now[4:0]);",
     "core_status <= (status_event | core_status) & ~clear_now[4:0];", "ring", "set wins over clear"),
    ("sic_ring.sv", "core_count[k] <= 8'd255;", "core_count[k] <= 8'd0;", "ring", "counter saturation"),
    ("sic_ring.sv", ".rst_n_in  (handshake_reset_in),\n    .test_mode (test_mode),\n    .rst_n_out (ring_handshake_rst_n)",
     ".rst_n_in  (ring_rst_n),\n    .test_mode (test_mode),\n    .rst_n_out (ring_handshake_rst_n)", "ring",
     "ring reset clears a pending transfer"),
    ("sic_ring.sv", "core_reset_status <= !core_alive_ring || core_down_record ||",
     "core_reset_status <= !core_alive_ring ||", "ring", "CORE_RESET across a ring reset"),
    ("sic_ring.sv", "config_dirty <= 1'b1;\n      clear_pending", "config_dirty <= 1'b0;\n      clear_pending", "ring",
     "reload after a ring reset"),
    ("sic_ring.sv", "if (!ring_handshake_rst_n) begin\n      snapshot_request <= 1'b0;\n    end else",
     "if (1'b0) begin\n    end else", "ring_icarus", "unknown handshake after power-up"),
    ("sic_symq.sv", "(pin_data[31:30] == 2'd1)", "(pin_data[31:30] != 2'd0)", "symq", "reserved type accepted"),
    ("sic_symq.sv", "word_index == 3'd5 && record_type", "word_index == 3'd4 && record_type", "symq", "burst length"),
    ("sic_symq.sv", "discard_reset <= 1'b1;", "discard_reset <= 1'b0;", "symq", "resync after reset"),
    ("sic_symq.sv", "assign consume = pin_valid && !queue_full;", "assign consume = pin_valid;", "symq", "queue full"),
    ("sic_symq.sv", "next_symbols[32*w +: 32] <= read_data;", "next_symbols[32*w +: 32] <= ~read_data;", "symq",
     "record contents"),
    ("sic_readout.sv", "assign room = outstanding != POINTER_BITS'(DEPTH);",
     "assign room = outstanding != POINTER_BITS'(DEPTH + 1);", "readout", "credit limit"),
    ("sic_readout.sv", "entry[i] <= push_zero ? 64'd0 : ro_data;", "entry[i] <= ro_data;", "readout", "zero beats"),
    ("sic_readout.sv", "assign clock_enable = ro_start || active || owed || res_valid;",
     "assign clock_enable = ro_start || active || owed;", "readout", "clock gate while a beat waits"),
    ("sic_intake.sv", "stored_count <= 13'd1;", "stored_count <= stored_count;", "intake", "stored count restart"),
    ("sic_intake.sv", "assign arrive = pin_valid && (pin_sync || aligned);", "assign arrive = pin_valid;", "intake",
     "discard before in_sync"),
    ("sic_rstsync.sv", "sync_stage2 <= sync_stage1;", "sync_stage2 <= 1'b1;", "rstsync", "two-stage release"),
]


def main():
    chosen = {int(argument) for argument in sys.argv[1:]}
    survivors = 0
    runs = 0
    for number, (name, text, replacement, bench, purpose) in enumerate(MUTANTS):
        if chosen and number not in chosen:
            continue
        runs += 1
        folder = BUILD / str(number)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", folder / "rtl")
        path = folder / "rtl" / name
        source = path.read_text()
        if source.count(text) != 1:
            print(f"mutant {number}: text not found once in {name}")
            survivors += 1
            continue
        path.write_text(source.replace(text, replacement))
        subprocess.run(["make", "-C", str(HERE), bench, f"RTL={folder / 'rtl'}", f"BUILD={folder}"],
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        log = folder / f"{bench}.log"
        text_log = log.read_text() if log.exists() else ""
        killed = f"PASS tb_" not in text_log
        survivors += not killed
        print(f"mutant {number} ({purpose}, {bench}): {'killed' if killed else 'SURVIVED'}")
    print(f"{runs - survivors} passed, {survivors} failed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
