// Receive bus output

module rx_tlp_output
  import link_pkg::*;
#(
  // Ready may be low for RX_READY_LOW_MAX cycles. Add two entries for an eop
  // beat held for its LCRC and the beat behind it, one kept for a closing
  // beat, and one because room is judged without the read of the same cycle.
  parameter int SKID_ENTRIES = RX_READY_LOW_MAX + 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         rx_core_reset,
  // The receive reset at the LCRC check's clock edge, for all but the bus valid
  input  logic         rx_core_reset_clocked,

  // Framer output
  input  logic         rxf_valid,
  input  logic [127:0] rxf_data,
  input  logic [3:0]   rxf_tlp_dword,
  input  logic [3:0]   rxf_tlp_first,
  input  logic [3:0]   rxf_tlp_last,
  input  logic [3:0]   rxf_lcrc,
  input  logic         rxf_abort,

  // Verdict of the TLP whose LCRC passed one cycle earlier
  input  logic         rx_tlp_check_valid,
  input  logic         rx_tlp_check_error,

  // The TLP open on the link at the beat under check has been cut
  output logic         rx_tlp_cut,

  // Receive bus
  output logic         rx_tlp_valid,
  input  logic         rx_tlp_ready,
  output logic [127:0] rx_tlp_data,
  output logic         rx_tlp_sop,
  output logic         rx_tlp_eop,
  output logic [1:0]   rx_tlp_sop_dword,
  output logic [1:0]   rx_tlp_eop_dword,
  output logic         rx_tlp_error,

  // A received beat is still kept here, offered or not
  output logic         rx_beats_held,

  output logic         rx_overflow
);

  localparam int INDEX_WIDTH = $clog2(SKID_ENTRIES);
  localparam int COUNT_WIDTH = $clog2(SKID_ENTRIES + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(SKID_ENTRIES - 1);
  localparam logic [COUNT_WIDTH-1:0] ENTRIES_NORMAL = COUNT_WIDTH'(SKID_ENTRIES - 1);

  // Beat under check, aligned with the LCRC stage
  logic         d_valid;
  logic         d_abort;
  logic [127:0] d_data;
  logic [3:0]   d_body;
  logic [3:0]   d_first;
  logic [3:0]   d_last;
  logic [3:0]   d_lcrc;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
      d_abort <= 1'b0;
    end else begin
      d_valid <= rxf_valid && !rx_core_reset_clocked;
      d_abort <= rxf_abort && !rx_core_reset_clocked;
    end
  end

  always_ff @(posedge clk) begin
    d_data <= rxf_data;
    d_body <= rxf_tlp_dword;
    d_first <= rxf_tlp_first;
    d_last <= rxf_tlp_last;
    d_lcrc <= rxf_lcrc;
  end

  // Skid buffer
  logic [127:0]           entry_data [SKID_ENTRIES];
  logic                   entry_sop [SKID_ENTRIES];
  logic                   entry_eop [SKID_ENTRIES];
  logic [1:0]             entry_sop_dword [SKID_ENTRIES];
  logic [1:0]             entry_eop_dword [SKID_ENTRIES];
  logic                   entry_error [SKID_ENTRIES];
  logic                   entry_pending [SKID_ENTRIES];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;

  // Bus and link TLP state
  logic                   bus_open;
  logic                   dropping;
  logic                   link_cut;
  logic                   eop_wait;
  logic [INDEX_WIDTH-1:0] eop_wait_index;
  logic                   resolve;
  logic [INDEX_WIDTH-1:0] resolve_index;

  // Split the beat at the first dword of a new TLP
  logic       has_first;
  logic [1:0] first_position;
  logic       has_last;
  logic [1:0] last_position;
  logic       has_lcrc;
  logic       lcrc_follows;
  logic [3:0] old_region;
  logic [3:0] old_body;
  logic [3:0] new_body;
  logic       old_last;
  logic       new_last;

  always_comb begin
    first_position = 2'd0;
    last_position = 2'd0;
    lcrc_follows = 1'b0;
    for (int position = 3; position >= 0; position--) begin
      if (d_first[position]) begin
        first_position = 2'(position);
      end
      if (d_last[position]) begin
        last_position = 2'(position);
      end
    end
    for (int position = 1; position < 4; position++) begin
      if (d_last[position-1] && d_lcrc[position]) begin
        lcrc_follows = 1'b1;
      end
    end
    has_first = |d_first;
    has_last = |d_last;
    has_lcrc = |d_lcrc;
    for (int position = 0; position < 4; position++) begin
      old_region[position] = !has_first || (2'(position) < first_position);
    end
    old_body = d_body & old_region;
    new_body = d_body & ~old_region;
    old_last = has_last && (!has_first || last_position < first_position);
    new_last = has_last && !old_last;
  end

  // Room is judged without this cycle's read, and the last entry is kept
  // for the beat that closes the TLP open on the bus
  logic room_normal;

  assign room_normal = count < ENTRIES_NORMAL;

  // Decide what the beat writes
  logic                   abort_any;
  logic                   write;
  logic [3:0]             write_keep;
  logic                   write_sop;
  logic                   write_eop;
  logic [1:0]             write_sop_dword;
  logic [1:0]             write_eop_dword;
  logic                   write_error;
  logic                   write_pending;
  logic                   write_waits;
  logic                   cut_old;
  logic                   drop_new;
  logic                   bus_open_next;
  logic                   dropping_next;

  assign abort_any = rx_core_reset_clocked || d_abort;

  always_comb begin
    write = 1'b0;
    write_keep = '0;
    write_sop = 1'b0;
    write_eop = 1'b0;
    write_sop_dword = 2'd0;
    write_eop_dword = 2'd0;
    write_error = 1'b0;
    write_pending = 1'b0;
    write_waits = 1'b0;
    cut_old = 1'b0;
    drop_new = 1'b0;
    bus_open_next = bus_open;
    dropping_next = dropping;

    if (abort_any) begin
      // Close the bus TLP in the kept entry
      if (bus_open) begin
        write = 1'b1;
        write_eop = 1'b1;
        write_eop_dword = 2'd3;
        write_error = 1'b1;
      end
      bus_open_next = 1'b0;
      dropping_next = 1'b0;
    end else if (d_valid) begin
      // Rest of the TLP open on the bus
      if (bus_open && (old_body != 4'b0000)) begin
        write_keep = old_body;
        if (old_last) begin
          write = 1'b1;
          write_eop = 1'b1;
          write_eop_dword = last_position;
          write_pending = 1'b1;
          write_waits = !lcrc_follows;
          bus_open_next = 1'b0;
        end else if (room_normal) begin
          write = 1'b1;
        end else begin
          write = 1'b1;
          write_eop = 1'b1;
          write_eop_dword = 2'd3;
          write_error = 1'b1;
          cut_old = 1'b1;
          bus_open_next = 1'b0;
          dropping_next = 1'b1;
        end
      end else if (dropping && old_last) begin
        dropping_next = 1'b0;
      end

      // TLP starting in this beat
      if (has_first) begin
        if (room_normal) begin
          write = 1'b1;
          write_keep = write_keep | new_body;
          write_sop = 1'b1;
          write_sop_dword = first_position;
          if (new_last) begin
            write_eop = 1'b1;
            write_eop_dword = last_position;
            write_pending = 1'b1;
            write_waits = !lcrc_follows;
          end else begin
            bus_open_next = 1'b1;
          end
        end else begin
          drop_new = 1'b1;
          dropping_next = !new_last;
        end
      end
    end
  end

  // A first dword in dword 0 belongs to the TLP whose STP closed the last
  // beat, which is still the TLP open on the link
  logic cut_link_open;
  logic cut_link_new;

  assign cut_link_open = link_cut || cut_old || (drop_new && first_position == 2'd0);
  assign cut_link_new = drop_new && first_position != 2'd0;

  // The check reads the cut only for a TLP whose LCRC is in this beat. Its
  // last dword is then here or already written, so it cannot be cut by this
  // beat, only dropped with its first dword in dword 0. The short form keeps
  // the room decision off the NEXT_RCV_SEQ path.
  assign rx_tlp_cut = link_cut || (d_valid && d_first[0] && !room_normal);

  // Select the head entry
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [1:0]   head_sop_dword;
  logic [1:0]   head_eop_dword;
  logic         head_error;
  logic         head_pending;

  always_comb begin
    head_data = '0;
    head_sop = 1'b0;
    head_eop = 1'b0;
    head_sop_dword = 2'd0;
    head_eop_dword = 2'd0;
    head_error = 1'b0;
    head_pending = 1'b0;
    for (int index = 0; index < SKID_ENTRIES; index++) begin
      if (read_index == INDEX_WIDTH'(index)) begin
        head_data = entry_data[index];
        head_sop = entry_sop[index];
        head_eop = entry_eop[index];
        head_sop_dword = entry_sop_dword[index];
        head_eop_dword = entry_eop_dword[index];
        head_error = entry_error[index];
        head_pending = entry_pending[index];
      end
    end
  end

  // Bus handshake. Ready goes into a flop first, so the output register
  // cannot wait for it: a beat offered in one cycle is replaced in the next as
  // if taken, and is kept in the backup register until ready_q shows whether
  // it was. A beat that was not taken goes back to the output register one
  // cycle later, ahead of the beat that replaced it.
  logic         ready_q;
  logic         backup_full;
  logic         backup_offered;
  logic [127:0] backup_data;
  logic         backup_sop;
  logic         backup_eop;
  logic [1:0]   backup_sop_dword;
  logic [1:0]   backup_eop_dword;
  logic         backup_error;
  logic         output_full;

  logic resolve_error;
  logic resolve_head;
  logic head_ready;
  logic returned;
  logic backup_next;
  logic from_backup;
  logic pop;
  logic output_full_next;
  logic backup_full_next;

  assign resolve_error = !rx_tlp_check_valid || rx_tlp_check_error;
  assign resolve_head = resolve && (resolve_index == read_index);
  assign head_ready = (count != '0) && (!head_pending || resolve_head);
  assign returned = backup_offered && !ready_q;
  assign backup_next = backup_full && !backup_offered;

  always_comb begin
    from_backup = 1'b0;
    pop = 1'b0;
    output_full_next = output_full;
    backup_full_next = backup_next;
    if (rx_tlp_valid) begin
      // Offered beat moves to the backup register
      from_backup = backup_next;
      pop = !backup_next && head_ready;
      output_full_next = backup_next || head_ready;
      backup_full_next = 1'b1;
    end else if (returned) begin
      // Beat not taken returns ahead of its successor
      from_backup = 1'b1;
      output_full_next = 1'b1;
      backup_full_next = output_full;
    end else if (!output_full) begin
      pop = head_ready;
      output_full_next = head_ready;
    end
  end

  // Write, resolve and close entries
  always_ff @(posedge clk) begin
    for (int index = 0; index < SKID_ENTRIES; index++) begin
      if (write && (write_index == INDEX_WIDTH'(index))) begin
        for (int position = 0; position < 4; position++) begin
          entry_data[index][32*position +: 32] <= d_data[32*position +: 32] & {32{write_keep[position]}};
        end
        entry_sop[index] <= write_sop;
        entry_eop[index] <= write_eop;
        entry_sop_dword[index] <= write_sop_dword;
        entry_eop_dword[index] <= write_eop_dword;
        entry_error[index] <= write_error;
        entry_pending[index] <= write_pending;
      end else if (resolve && (resolve_index == INDEX_WIDTH'(index))) begin
        entry_error[index] <= resolve_error;
        entry_pending[index] <= 1'b0;
      end else if (abort_any && eop_wait && (eop_wait_index == INDEX_WIDTH'(index))) begin
        entry_error[index] <= 1'b1;
        entry_pending[index] <= 1'b0;
      end
    end
  end

  // Pointers and state
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      bus_open <= 1'b0;
      dropping <= 1'b0;
      link_cut <= 1'b0;
      eop_wait <= 1'b0;
      eop_wait_index <= '0;
      resolve <= 1'b0;
      resolve_index <= '0;
      rx_overflow <= 1'b0;
    end else begin
      if (write) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(pop);
      bus_open <= bus_open_next;
      dropping <= dropping_next;
      rx_overflow <= cut_old || drop_new;

      // Cut mark follows the link TLP up to its LCRC
      if (abort_any) begin
        link_cut <= 1'b0;
      end else if (d_valid) begin
        link_cut <= has_lcrc ? cut_link_new : (cut_link_open || cut_link_new);
      end

      // The LCRC in this beat always ends the TLP open on the link at its start
      resolve <= 1'b0;
      if (abort_any) begin
        eop_wait <= 1'b0;
      end else if (d_valid) begin
        if (has_lcrc && eop_wait) begin
          resolve <= 1'b1;
          resolve_index <= eop_wait_index;
        end else if (write_pending && lcrc_follows) begin
          resolve <= 1'b1;
          resolve_index <= write_index;
        end
        if (write_pending && write_waits) begin
          eop_wait <= 1'b1;
          eop_wait_index <= write_index;
        end else if (has_lcrc) begin
          eop_wait <= 1'b0;
        end
      end
    end
  end

  // Output and backup registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      output_full <= 1'b0;
      backup_full <= 1'b0;
      backup_offered <= 1'b0;
      rx_tlp_valid <= 1'b0;
    end else begin
      ready_q <= rx_tlp_ready;
      output_full <= output_full_next;
      backup_full <= backup_full_next;
      backup_offered <= rx_tlp_valid;
      // Offer the next beat only when the one offered now is taken. The valid
      // alone drops at once in a receive reset, since no other register
      // depends on the reset reaching it at the same edge.
      rx_tlp_valid <= output_full_next && (rx_tlp_ready || !rx_tlp_valid) && !rx_core_reset;
    end
  end

  // Report every beat kept, also while the receive reset holds the valid low
  assign rx_beats_held = (count != '0) || output_full || backup_full;

  always_ff @(posedge clk) begin
    if (rx_tlp_valid || returned) begin
      backup_data <= rx_tlp_data;
      backup_sop <= rx_tlp_sop;
      backup_eop <= rx_tlp_eop;
      backup_sop_dword <= rx_tlp_sop_dword;
      backup_eop_dword <= rx_tlp_eop_dword;
      backup_error <= rx_tlp_error;
    end
  end

  always_ff @(posedge clk) begin
    if (from_backup) begin
      rx_tlp_data <= backup_data;
    end else if (pop) begin
      rx_tlp_data <= head_data;
    end
  end

  // Reset the markers so that every control output is known after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_tlp_sop <= 1'b0;
      rx_tlp_eop <= 1'b0;
      rx_tlp_sop_dword <= 2'd0;
      rx_tlp_eop_dword <= 2'd0;
      rx_tlp_error <= 1'b0;
    end else if (from_backup) begin
      rx_tlp_sop <= backup_sop;
      rx_tlp_eop <= backup_eop;
      rx_tlp_sop_dword <= backup_sop_dword;
      rx_tlp_eop_dword <= backup_eop_dword;
      rx_tlp_error <= backup_error;
    end else if (pop) begin
      rx_tlp_sop <= head_sop;
      rx_tlp_eop <= head_eop;
      rx_tlp_sop_dword <= head_sop_dword;
      rx_tlp_eop_dword <= head_eop_dword;
      rx_tlp_error <= head_eop && (resolve_head ? resolve_error : head_error);
    end
  end

endmodule
