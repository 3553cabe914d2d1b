#!/usr/bin/env python3
# Writes the inputs of the invariant proof for the top's surviving mutants in
# slices 4 and 7 (u_slice7.cfg_before_q stuck at 0, u_slice4.r0_config stuck
# at 0; tools/README.rst, section Surviving mutants):
#
#   mutant_proof.py RTL_DIR OUT_DIR SLICE_ID...
#
# OUT_DIR/atc_slice.sv    the slice's RTL without its assertion block, which
#                         the proof's reader does not take
# OUT_DIR/stubs.sv        black boxes for the slice's submodules and SRAMs;
#                         the proof cuts them out, so their outputs are free
# OUT_DIR/proof_sliceN.sv the slice as the top instantiates it (strap N,
#                         cfg_rvalid, cfg_rdata and cfg_rfault tied to 0, scan
#                         off), with the invariants as immediate assertions
#
# tools/mutants.mk (make mutant-proofs) proves the invariants by induction.

import pathlib
import re
import sys

# Black boxes with the ports of the real modules
STUBS = """// Black boxes of the slice's submodules; written by tools/mutant_proof.py
(* blackbox *) module atc_slice_miss_table #(parameter int ENTRIES = 16) (
  input logic clk, rst_n, pin_rst_n, scan_en, lookup_miss,
  input logic [19:0] lookup_pasid, input logic [35:0] lookup_vpn, input logic [7:0] lookup_id,
  input logic [11:0] lookup_offset, input logic [1:0] lookup_type, output logic lookup_matched,
  input logic mark_stale, allocate_stale, drain, mark_before, output logic parked_before, stale_walking,
  input logic fill_write, input logic [4:0] fill_entry, input logic [39:0] fill_ppn, input logic [1:0] fill_size,
  input logic fill_w, fill_x, fill_fault, input logic [2:0] fill_cause,
  output logic install_valid, output logic [4:0] install_entry, output logic [7:0] install_set,
  input logic install_issue, install_done, input logic [4:0] install_done_entry,
  output logic release_valid, output logic [4:0] release_entry, output logic [7:0] release_id,
  output logic [11:0] release_offset, output logic [1:0] release_type, output logic release_before,
  input logic release_issue, input logic [4:0] read_entry,
  output logic [19:0] read_pasid, output logic [35:0] read_vpn, output logic [39:0] read_ppn,
  output logic [1:0] read_size, output logic read_w, read_x, read_fault, output logic [2:0] read_cause,
  output logic entry_freed, output logic mreq_valid, input logic mreq_ready,
  output logic [19:0] mreq_pasid, output logic [35:0] mreq_vpn, output logic [4:0] mreq_entry);
endmodule
(* blackbox *) module atc_slice_response_queue #(parameter int WIDTH = 8) (
  input logic clk, rst_n, pin_rst_n, push_valid, input logic [WIDTH-1:0] push_data,
  input logic push_before, mark_before, out_ready, output logic out_valid,
  output logic [WIDTH-1:0] out_data, output logic any_before);
endmodule
(* blackbox *) module atc_slice_set_state (
  input logic clk, rst_n, pin_rst_n, input logic [7:0] read_set, output logic [3:0] read_valid,
  output logic [255:0] large_page, input logic install_write, input logic [3:0] install_way, input logic install_large,
  input logic sweep_write, input logic [7:0] sweep_set, input logic [3:0] sweep_clear, input logic sweep_large);
endmodule
(* blackbox *) module atc_sram (input logic clk, enable, write, input logic [7:0] address,
  input logic [127:0] write_data, output logic [127:0] read_data);
endmodule
"""

# Inputs that the top ties on slices 1 to 7
TIED = {
    "slice_id": None,
    "cfg_rvalid": "1'b0",
    "cfg_rdata": "'0",
    "cfg_rfault": "1'b0",
    "scan_en": "1'b0",
    "scan_in": "'0",
}

WRAPPER = """// Slice %(id)d as the top instantiates it; written by tools/mutant_proof.py
module proof_slice%(id)d (
%(ports)s
);
  atc_slice u_slice (
%(connections)s
  );

  // Invariants: slice_zero only while R0 holds no request; no configuration
  // access starts, and no answer arrives
  always_comb begin
    assert (!(u_slice.slice_zero && u_slice.r0_valid));
    assert (!u_slice.cfg_busy);
    assert (!u_slice.cfg_answer_pending);
    assert (!u_slice.cfg_rvalid_q);
  end
endmodule
"""


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: mutant_proof.py RTL_DIR OUT_DIR SLICE_ID...")
    rtl_dir = pathlib.Path(sys.argv[1])
    out_dir = pathlib.Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    text = (rtl_dir / "atc_slice.sv").read_text()

    # The slice without its assertion block, from '// Checks' to endmodule
    start = text.index("  // Checks\n")
    end = text.rindex("endmodule")
    (out_dir / "atc_slice.sv").write_text(text[:start] + text[end:])
    (out_dir / "stubs.sv").write_text(STUBS)

    # The slice's ports, from its header
    header = text[text.index("module atc_slice"):text.index(");")]
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)

    # One wrapper a strap value
    for slice_id in [int(value) for value in sys.argv[3:]]:
        declarations = []
        connections = []
        for direction, width, name in ports:
            if name == "slice_id":
                connections.append("    .slice_id (3'd%d)" % slice_id)
            elif name in TIED:
                connections.append("    .%s (%s)" % (name, TIED[name]))
            else:
                declarations.append("  %s logic %s %s" % (direction, width or "", name))
                connections.append("    .%s (%s)" % (name, name))
        wrapper = WRAPPER % {"id": slice_id, "ports": ",\n".join(declarations),
                             "connections": ",\n".join(connections)}
        (out_dir / ("proof_slice%d.sv" % slice_id)).write_text(wrapper)
    print("mutant_proof: %s written for slices %s" % (out_dir, " ".join(sys.argv[3:])))


if __name__ == "__main__":
    main()
