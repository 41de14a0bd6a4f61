`timescale 1ps/1ps

// ft232h-class 245 synchronous fifo, seen from the card's pins
//
// Both buffers hold 1 Kbyte, the size given in the part's announcement, which is taken as assumed. The
// socket keeps the host's writes within RECEIVE_ROOM, while the bench's own tasks place whole requests in
// to_card directly.
module fifo_bridge_model #(
  parameter realtime OUTPUT_DELAY = 5000,
  parameter int      RECEIVE_ROOM = 1024,
  parameter int      TRANSMIT_ROOM = 1024
) (
  output logic       clock_out,
  inout  wire  [7:0] data,
  output logic       receive_full_n,
  output logic       transmit_empty_n,
  input  logic       read_n,
  input  logic       write_n,
  input  logic       output_enable_n
);
  import tb_pkg::*;

  bridge_host host = new;
  longint     bytes_to_card;
  longint     bytes_from_card;
  longint     errors;
  logic [7:0] data_out;
  bit         drive;

  assign data = drive ? data_out : 'z;

  initial begin
    void'($value$plusargs("bridge_refuse_percent=%d", host.refuse_percent));
    void'($value$plusargs("bridge_refuse_min=%d", host.refuse_min));
    void'($value$plusargs("bridge_refuse_max=%d", host.refuse_max));
    clock_out = 0;
    receive_full_n = 1;
    transmit_empty_n = 1;
    drive = 0;
    data_out = '0;
    forever begin
      #(host.clock_period / 2);
      if (host.clock_running) clock_out = !clock_out;
      else clock_out = 0;
    end
  end

  // while the cable is out the chip drives nothing
  always @(negedge host.clock_running) begin
    receive_full_n = 1;
    transmit_empty_n = 1;
    drive = 0;
  end

  // byte transfers on the rising edge, outputs after the chip's output delay
  always @(posedge clock_out) begin
    automatic bit take_read = !receive_full_n && !read_n && !output_enable_n;
    automatic bit take_write = !transmit_empty_n && !write_n;
    automatic bit next_drive;
    automatic bit next_full_n;
    automatic bit next_empty_n;
    automatic logic [7:0] next_data;

    if (take_read && host.to_card.size() > 0) begin
      void'(host.to_card.pop_front());
      bytes_to_card++;
    end
    if (take_write) begin
      host.from_card.push_back(data);
      bytes_from_card++;
    end
    if (transmit_empty_n && !write_n) host.refused_bytes++;
    if (!output_enable_n && !write_n) begin
      errors++;
      host.errors++;
      $error("fifo_bridge_model: OE# and WR# both low at %0t", $realtime);
    end

    // host stalls hold off either direction for a cycle
    next_full_n = !(host.to_card.size() > 0 && !host.stalled());
    next_empty_n = host.refusing() | host.stalled() | host.from_card.size() >= TRANSMIT_ROOM;
    next_drive = !output_enable_n;
    next_data = host.to_card.size() > 0 ? host.to_card[0] : 8'h00;
    fork
      begin
        #(OUTPUT_DELAY);
        if (host.clock_running) begin
          receive_full_n = next_full_n;
          transmit_empty_n = next_empty_n;
          drive = next_drive;
          data_out = next_data;
        end
      end
    join_none
  end

endmodule
