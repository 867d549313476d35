# Gateway-LDPC engine: what release 1.0, its ECOs and the speed grades share
# The routed block has about 120,000 cells, above the size that the
# default time-outs were set for.
patience = 2

# The kit's fakeregfile models have other pins and fakeram7_64x256 ships none
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Coverage: branches that no input sequence reaches
[[coverage.exclude]]
module = "ldpc_output_packer"
text = ["if (push_estimates) begin"]
reason = "the read-out grant reserves a FIFO entry for each of the 40 columns and columns 32 to 39 push none, so the estimate beat always finds room"

[[coverage.exclude]]
module = "ldpc_schedule_rom"
text = ["default: entry = 12'd0;"]
reason = "the slot address stays below 20, so the 96 unused codes of the 8 x 32 case are never looked up"

[[coverage.exclude]]
module = "ldpc_slip_normalizer"
text = ["below_floor ? 12'h800"]
reason = "the raw metrics lie within -512 to 320 after the division by four, so a new belief lies at most 832 below the best state and the floor of -2,048 is never reached"

[[coverage.exclude]]
module = "ldpc_slip_unit"
text = ["end else if (belief_read_data[47:36] == 12'd0) begin"]
reason = "every belief written is normalized so that one state is 0, and a word never written is only read for a codeword with slip disabled, whose estimates are forced to 0"

# Synthesis of the mended RTL leaves these registers where the rtl check may
# pair them with no register of a part's final netlist, and the flow's copies
# behind them then go unpaired too: release 2.5's and release 2.1's whole
# sign-offs failed on that (runs 061 and 062), while release 2.3's and 2.4's
# paired them. Listed, what they feed rests on the check's random runs. Sign-off's
# equivalence check and the project's equivalence proof show each routed netlist
# equal to the RTL, these registers included.
[[retimed]]
registers = ["u_sequencer.u_read_scheduler.ahead_slot*", "u_packer.beat_index*", "u_packer.read_slot_copy*",
    "u_packer.u_status_queue.read_pointer*", "u_packer.u_status_queue.write_pointer*", "u_packer.u_syndrome.chunk_select*",
    "u_slip.own_difference_copy*", "u_slip.new_difference_copy*", "u_slip.reload_address*", "u_slip.start_copy*",
    "u_slip.lead_count*"]
reason = "synthesis of the mended RTL keeps these registers in forms that the check may pair with no final register, while sign-off's equivalence check and the project's equivalence proof show the routed netlist equal to the RTL"
