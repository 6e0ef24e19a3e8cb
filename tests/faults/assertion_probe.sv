// ===========================================================================
// assertion_probe.sv  Forced violations of the RTL assertions
// ===========================================================================

`timescale 1ns/1ps

module assertion_probe;

  cla_tb bench ();

  localparam real FORCE_NS = 5000.0;

  string target;

  // The force comes in the workload's idle window, long after the first
  // reset. The partition's root gate is forced open, because its checks run
  // on the gated clock and the gate is closed while the partition sleeps.
  initial begin
    if ($value$plusargs("violate=%s", target)) begin
      #(FORCE_NS);
      @(negedge bench.clk);
      $display("PROBE %s forced at %0.3f ns", target, $realtime);

      case (target)
        // Drain sequencer
        "a_queue_room": begin
          force bench.dut.u_sequencer.u_drain.count     = 3'd1;
          force bench.dut.u_sequencer.u_drain.kept      = 3'd4;
          force bench.dut.u_sequencer.u_drain.job_valid = 1'b1;
        end
        "a_capacity": begin
          force bench.dut.u_sequencer.u_drain.outstanding = 8'd200;
        end
        "a_new_job_clear": begin
          force bench.dut.u_sequencer.u_drain.count     = 3'd0;
          force bench.dut.u_sequencer.u_drain.kept      = 3'd0;
          force bench.dut.u_sequencer.u_drain.body_half = 1'b1;
          force bench.dut.u_sequencer.u_drain.job_valid = 1'b1;
        end
        "a_single_fresh": begin
          force bench.dut.u_sequencer.u_drain.count       = 3'd1;
          force bench.dut.u_sequencer.u_drain.kept        = 3'd1;
          force bench.dut.u_sequencer.u_drain.fresh_valid = 1'b1;
          force bench.dut.u_sequencer.u_drain.head_select = 1'b0;
          force bench.dut.u_sequencer.u_drain.job_valid   = 1'b1;
        end
        "a_head_clear": begin
          force bench.dut.u_sequencer.u_drain.head_select = 1'b1;
          force bench.dut.u_sequencer.u_drain.head_hit    = 1'b1;
        end
        "a_take_known": begin
          force bench.dut.u_sequencer.u_drain.outstanding     = 8'd0;
          force bench.dut.u_sequencer.u_drain.outstanding_now = 8'd0;
          force bench.dut.u_sequencer.u_drain.take            = 1'b1;
        end

        // Layer sequencer
        "a_flags": begin
          force bench.dut.u_sequencer.u_layer.current_open = 1'b1;
          force bench.dut.u_sequencer.u_layer.column       = 7'd5;
          force bench.dut.u_sequencer.u_layer.first_column = 1'b1;
        end
        "a_beat_in_layer": begin
          force bench.dut.u_sequencer.u_layer.current_open = 1'b0;
          force bench.dut.u_sequencer.u_layer.seen_accept  = 1'b1;
        end

        // Drain FIFO
        "a_ring_room": begin
          force bench.dut.u_drain_fifo.queue_count = 8'd200;
          force bench.dut.u_drain_fifo.queue_empty = 1'b0;
        end
        "a_skid_not_bypass": begin
          force bench.dut.u_drain_fifo.queue_empty  = 1'b1;
          force bench.dut.u_drain_fifo.skid_valid   = 1'b0;
          force bench.dut.u_drain_fifo.skid_capture = 1'b1;
        end
        "a_unread_count": begin
          force bench.dut.u_drain_fifo.pending = 2'b11;
        end
        "a_empty_count": begin
          force bench.dut.u_drain_fifo.queue_empty = 1'b0;
        end
        "a_single_skid": begin
          force bench.dut.u_drain_fifo.queue_empty  = 1'b0;
          force bench.dut.u_drain_fifo.queue_count  = 8'd1;
          force bench.dut.u_drain_fifo.skid_valid   = 1'b1;
          force bench.dut.u_drain_fifo.write_skid   = 2'b00;
          force bench.dut.u_drain_fifo.skid_capture = 1'b1;
        end
        "a_tag_known": begin
          force bench.dut.u_drain_fifo.tag_read        = 3'd1;
          force bench.dut.u_drain_fifo.tag_write       = 3'd1;
          force bench.dut.u_drain_fifo.tag_fresh       = 3'd2;
          force bench.dut.u_drain_fifo.tag_head        = '0;
          force bench.dut.u_drain_fifo.loaded_words    = 8'd0;
          force bench.dut.u_drain_fifo.tag_due         = 1'b1;
          force bench.dut.u_drain_fifo.tag_head_select = 1'b0;
          force bench.dut.u_drain_fifo.tag_body_second = 1'b0;
          force bench.dut.u_drain_fifo.tag_half        = 1'b0;
          force bench.dut.u_drain_fifo.out_parity      = 1'b0;
          force bench.dut.u_drain_fifo.out_load        = 1'b1;
        end
        "a_tag_room": begin
          force bench.dut.u_drain_fifo.tag_read    = 3'd1;
          force bench.dut.u_drain_fifo.tag_write   = 3'd0;
          force bench.dut.u_drain_fifo.tag_pop     = 1'b0;
          force bench.dut.u_drain_fifo.start_valid = 1'b1;
        end
        "a_due_exact": begin
          force bench.dut.u_drain_fifo.tag_read        = 3'd0;
          force bench.dut.u_drain_fifo.tag_write       = 3'd1;
          force bench.dut.u_drain_fifo.tag_fresh       = 3'd1;
          force bench.dut.u_drain_fifo.tag_due         = 1'b1;
          force bench.dut.u_drain_fifo.tag_head_select = 1'b0;
          force bench.dut.u_drain_fifo.tag_body_second = 1'b0;
          force bench.dut.u_drain_fifo.tag_half        = 1'b0;
          force bench.dut.u_drain_fifo.out_parity      = 1'b0;
          force bench.dut.u_drain_fifo.out_load        = 1'b1;
        end
        "a_head_started": begin
          force bench.dut.u_drain_fifo.tag_read        = 3'd0;
          force bench.dut.u_drain_fifo.tag_write       = 3'd1;
          force bench.dut.u_drain_fifo.tag_fresh       = 3'd1;
          force bench.dut.u_drain_fifo.tag_due         = 1'b0;
          force bench.dut.u_drain_fifo.tag_head_select = 1'b1;
          force bench.dut.u_drain_fifo.tag_half        = 1'b0;
          force bench.dut.u_drain_fifo.out_parity      = 1'b0;
          force bench.dut.u_drain_fifo.out_load        = 1'b1;
        end
        "a_body_after_head": begin
          force bench.dut.u_drain_fifo.tag_read        = 3'd0;
          force bench.dut.u_drain_fifo.tag_write       = 3'd1;
          force bench.dut.u_drain_fifo.tag_fresh       = 3'd0;
          force bench.dut.u_drain_fifo.tag_head        = '0;
          force bench.dut.u_drain_fifo.loaded_words    = 8'd0;
          force bench.dut.u_drain_fifo.tag_due         = 1'b1;
          force bench.dut.u_drain_fifo.tag_head_select = 1'b0;
          force bench.dut.u_drain_fifo.tag_body_second = 1'b0;
          force bench.dut.u_drain_fifo.tag_half        = 1'b0;
          force bench.dut.u_drain_fifo.out_parity      = 1'b0;
          force bench.dut.u_drain_fifo.out_load        = 1'b1;
        end
        "a_single_phase": begin
          force bench.dut.u_drain_fifo.tag_read        = 3'd0;
          force bench.dut.u_drain_fifo.tag_write       = 3'd1;
          force bench.dut.u_drain_fifo.tag_fresh       = 3'd1;
          force bench.dut.u_drain_fifo.tag_due         = 1'b0;
          force bench.dut.u_drain_fifo.tag_head_select = 1'b0;
          force bench.dut.u_drain_fifo.tag_body        = '0;
          force bench.dut.u_drain_fifo.tag_body_second = 1'b1;
          force bench.dut.u_drain_fifo.tag_half        = 1'b0;
          force bench.dut.u_drain_fifo.out_parity      = 1'b0;
          force bench.dut.u_drain_fifo.out_load        = 1'b1;
        end
        "a_half_order": begin
          force bench.dut.u_drain_fifo.tag_read        = 3'd0;
          force bench.dut.u_drain_fifo.tag_write       = 3'd1;
          force bench.dut.u_drain_fifo.tag_fresh       = 3'd1;
          force bench.dut.u_drain_fifo.tag_due         = 1'b0;
          force bench.dut.u_drain_fifo.tag_head_select = 1'b0;
          force bench.dut.u_drain_fifo.tag_body_second = 1'b0;
          force bench.dut.u_drain_fifo.tag_half        = 1'b1;
          force bench.dut.u_drain_fifo.out_parity      = 1'b0;
          force bench.dut.u_drain_fifo.out_load        = 1'b1;
        end

        // Partition 0, buffer 0, bank 0
        "a_single_claim": begin
          force bench.dut.u_part0.clk_en_q          = 1'b1;
          force bench.dut.u_part0.read_claim[0][0]  = 1'b1;
          force bench.dut.u_part0.write_claim[0][0] = 1'b1;
        end
        "a_write_after_read": begin
          force bench.dut.u_part0.clk_en_q         = 1'b1;
          force bench.dut.u_part0.read_claim[0][0] = 1'b1;
          @(negedge bench.clk);
          release bench.dut.u_part0.read_claim[0][0];
        end
        "a_read_before_write": begin
          force bench.dut.u_part0.clk_en_q          = 1'b1;
          force bench.dut.u_part0.refill_buffer     = 4'b0001;
          force bench.dut.u_part0.write_claim[0][0] = 1'b1;
        end
        "a_single_bank": begin
          force bench.dut.u_part0.clk_en_q              = 1'b1;
          force bench.dut.u_part0.macro_enable[0][0][0] = 1'b1;
          force bench.dut.u_part0.macro_write[0][0][0]  = 1'b0;
          force bench.dut.u_part0.macro_enable[0][1][0] = 1'b1;
          force bench.dut.u_part0.macro_write[0][1][0]  = 1'b0;
        end

        default: begin
          $display("PROBE unknown assertion %s", target);
          $finish(1);
        end
      endcase

      repeat (8) @(negedge bench.clk);
      $display("PROBE MISSED %s", target);
      $finish(1);
    end
  end

endmodule
