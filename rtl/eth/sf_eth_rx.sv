// ============================================================================
// sf_eth_rx.sv
// RGMII receive MAC and receive frame FIFO
// ============================================================================

module sf_eth_rx
  import sf_eth_pkg::*;
#(
  parameter bit IO_PRIMITIVES = 1'b1
) (
  // RGMII receive pins
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,

  // eth_clk side
  input  logic       clk,
  input  logic       reset,
  output logic       frame_ready,
  input  logic       read_next,
  output logic [7:0] read_data,
  input  logic       frame_taken
);

  localparam int ADDRESS_BITS = 12;
  localparam int DEPTH        = 1 << ADDRESS_BITS;
  localparam int MIN_FRAME    = 64;
  localparam int MAX_FRAME    = 2200;

  // ==========================================================================
  // Receive clock and capture
  // ==========================================================================
  logic       rx_clk, rx_locked;
  logic [3:0] data_rise, data_fall;
  logic       control_rise, control_fall;

  // The PLL feeds CLKOP back through the primary network, so rx_clk at the
  // registers follows rgmii_rxc at the pin. The 250 MHz CLKOS samples both
  // halves of a byte with rising edges only, 2.0 ns after CLKOP, which
  // centres them in the eye of a PHY that does not delay its clock (RGMII
  // timing budget, section 5). The reference must enter on PCLKT1_0, whose
  // dedicated route reaches the upper right PLL only.
  if (IO_PRIMITIVES) begin : io_capture
    logic       feedback_pll, capture_pll, capture_clk;
    logic [4:0] pins, pin_sample;

    // unused PLL outputs
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] pll_spare;
    /* verilator lint_on UNUSEDSIGNAL */

    assign pins = {rgmii_rx_ctl, rgmii_rxd};

    (* BEL = "X125/Y4/EHXPLL_UR",
       FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "250" *)
    EHXPLLL #(
      .CLKI_DIV      (1),
      .CLKFB_DIV     (1),
      .FEEDBK_PATH   ("CLKOP"),
      .CLKOP_ENABLE  ("ENABLED"),
      .CLKOP_DIV     (4),
      .CLKOP_CPHASE  (3),
      .CLKOP_FPHASE  (0),
      .CLKOS_ENABLE  ("ENABLED"),
      .CLKOS_DIV     (2),
      .CLKOS_CPHASE  (2),
      .CLKOS_FPHASE  (0)
    ) rx_pll (
      .CLKI         (rgmii_rxc),
      .CLKFB        (rx_clk),
      .PHASESEL1    (1'b0),
      .PHASESEL0    (1'b0),
      .PHASEDIR     (1'b0),
      .PHASESTEP    (1'b0),
      .PHASELOADREG (1'b0),
      .STDBY        (1'b0),
      .PLLWAKESYNC  (1'b0),
      .RST          (1'b0),
      .ENCLKOP      (1'b0),
      .ENCLKOS      (1'b0),
      .ENCLKOS2     (1'b0),
      .ENCLKOS3     (1'b0),
      .CLKOP        (feedback_pll),
      .CLKOS        (capture_pll),
      .CLKOS2       (pll_spare[0]),
      .CLKOS3       (pll_spare[1]),
      .LOCK         (rx_locked),
      .INTLOCK      (pll_spare[2]),
      .REFCLK       (pll_spare[3]),
      .CLKINTFB     (pll_spare[4])
    );

    // explicit buffers, so the feedback is taken from the primary network
    DCCA feedback_buffer (
      .CLKI (feedback_pll),
      .CE   (1'b1),
      .CLKO (rx_clk)
    );

    DCCA capture_buffer (
      .CLKI (capture_pll),
      .CE   (1'b1),
      .CLKO (capture_clk)
    );

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : pin_capture
      IFS1P3IX pin_register (
        .D    (pins[bit_index]),
        .SP   (1'b1),
        .SCLK (capture_clk),
        .CD   (1'b0),
        .Q    (pin_sample[bit_index])
      );
    end

    // Byte pairing. rgmii_rx_ctl rises with the first half of a frame's
    // first byte, which sets the pairing, and idle samples pair either way.
    // The pair is loaded 2 ns after an rx_clk edge and held for 8 ns, so
    // rx_clk takes it 6 ns after the load. The flip-flops start at their
    // configuration values, since this domain has no reset.
    /* verilator lint_off PROCASSINIT */
    logic [4:0] first_sample = '0;
    logic       second_half  = 1'b0;
    logic [9:0] byte_pair    = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge capture_clk) begin
      first_sample <= pin_sample;
      second_half  <= (pin_sample[4] && !first_sample[4]) || !second_half;
      if (second_half)
        byte_pair <= {pin_sample, first_sample};
    end

    always_ff @(posedge rx_clk)
      {control_fall, data_fall, control_rise, data_rise} <= byte_pair;
  end else begin : fabric_capture
    // Out of context the pins have no I/O tiles, so fabric flops stand in.
    logic [4:0] rise_sample, fall_sample;

    assign rx_clk    = rgmii_rxc;
    assign rx_locked = 1'b1;

    always_ff @(negedge rgmii_rxc)
      fall_sample <= {rgmii_rx_ctl, rgmii_rxd};

    always_ff @(posedge rx_clk) begin
      rise_sample <= {rgmii_rx_ctl, rgmii_rxd};
      {control_rise, data_rise} <= rise_sample;
      {control_fall, data_fall} <= fall_sample;
    end
  end

  // ==========================================================================
  // Receive clock domain
  // ==========================================================================
  // While the PLL is out of lock the state machine sees an idle line, so a
  // frame in progress ends as a bad frame and the stored frames stay intact.
  logic rx_reset, rx_hold;

  sf_reset_sync rx_reset_sync (
    .clk       (rx_clk),
    .reset_in  (reset),
    .reset_out (rx_reset)
  );

  sf_reset_sync rx_hold_sync (
    .clk       (rx_clk),
    .reset_in  (reset || !rx_locked),
    .reset_out (rx_hold)
  );

  logic [7:0] rx_byte;
  logic       rx_valid, rx_error;

  always_ff @(posedge rx_clk or posedge rx_hold) begin
    if (rx_hold) begin
      rx_byte  <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_byte  <= {data_fall, data_rise};
      rx_valid <= control_rise;
      rx_error <= control_rise ^ control_fall;
    end
  end

  // read pointer from the eth_clk side
  logic [ADDRESS_BITS:0] read_gray_eth;
  (* keep *) logic [ADDRESS_BITS:0] read_gray_meta, read_gray_rx;
  logic [ADDRESS_BITS:0] read_pointer_rx;

  always_ff @(posedge rx_clk) begin
    read_gray_meta <= read_gray_eth;
    read_gray_rx   <= read_gray_meta;
  end

  always_comb begin
    read_pointer_rx = read_gray_rx;
    for (int i = 1; i <= ADDRESS_BITS; i++)
      read_pointer_rx = read_pointer_rx ^ (read_gray_rx >> i);
  end

  // frame state
  typedef enum logic [2:0] {
    RX_IDLE,
    RX_PREAMBLE,
    RX_DATA,
    RX_DISCARD,
    RX_END,
    RX_LENGTH_LOW,
    RX_LENGTH_HIGH
  } rx_state_t;

  rx_state_t             rx_state;
  logic [ADDRESS_BITS:0] write_pointer;
  logic [11:0]           byte_count;
  logic [31:0]           crc;
  logic [31:0]           delay_line;
  logic                  frame_bad, past_check, crc_good;
  logic [7:0]            frames_written;
  logic [7:0]            frames_gray;

  logic                    ram_write;
  logic [ADDRESS_BITS-1:0] ram_write_address;
  logic [7:0]              ram_write_data;
  logic                    space_left;

  // The free space is registered, so it can be one write old and one more
  // entry is kept free.
  logic [ADDRESS_BITS:0] read_pointer_held, fill;

  assign fill = write_pointer - read_pointer_held;

  always_ff @(posedge rx_clk) begin
    read_pointer_held <= read_pointer_rx;
    space_left        <= below(16'(fill), 16'(DEPTH - 2));
  end

  // The two length bytes of a frame go ahead of its data. The write pointer
  // passes them when the frame before is stored, and the addresses are kept.
  logic [ADDRESS_BITS-1:0] length_low_address, length_high_address;
  logic [ADDRESS_BITS:0]   data_start;

  // The byte count starts at -4, so it ends at the length without the check
  // sequence.
  localparam logic [11:0] COUNT_START = 12'hFFC;

  always_ff @(posedge rx_clk)
    crc_good <= crc == CRC32_RESIDUE;

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      rx_state       <= RX_IDLE;
      length_low_address  <= ADDRESS_BITS'(0);
      length_high_address <= ADDRESS_BITS'(1);
      data_start     <= (ADDRESS_BITS + 1)'(2);
      write_pointer  <= '0;
      byte_count     <= COUNT_START;
      past_check     <= 1'b0;
      crc            <= '1;
      delay_line     <= '0;
      frame_bad      <= 1'b0;
      frames_written <= '0;
      frames_gray    <= '0;
      ram_write      <= 1'b0;
      ram_write_address <= '0;
      ram_write_data <= '0;
    end else begin
      ram_write   <= 1'b0;
      frames_gray <= frames_written ^ (frames_written >> 1);

      case (rx_state)
        RX_IDLE:
          if (rx_valid && rx_byte == 8'h55)
            rx_state <= RX_PREAMBLE;
          else if (rx_valid)
            rx_state <= RX_DISCARD;

        RX_PREAMBLE: begin
          byte_count    <= COUNT_START;
          past_check    <= 1'b0;
          crc           <= '1;
          frame_bad     <= 1'b0;
          write_pointer <= data_start;
          if (!rx_valid)
            rx_state <= RX_IDLE;
          else if (rx_byte == 8'hD5)
            rx_state <= RX_DATA;
          else if (rx_byte != 8'h55 || rx_error)
            rx_state <= RX_DISCARD;
        end

        RX_DATA:
          if (rx_valid) begin
            crc        <= crc32_byte(crc, rx_byte);
            delay_line <= {delay_line[23:0], rx_byte};
            if (byte_count != 12'(MAX_FRAME - 4))
              byte_count <= byte_count + 12'd1;
            if (rx_error || byte_count == 12'(MAX_FRAME - 4))
              frame_bad <= 1'b1;

            // the last four bytes are the check sequence and never written
            past_check <= past_check || byte_count == 12'hFFF;
            if (past_check && !frame_bad) begin
              if (space_left) begin
                ram_write         <= 1'b1;
                ram_write_address <= write_pointer[ADDRESS_BITS-1:0];
                ram_write_data    <= delay_line[31:24];
                write_pointer     <= write_pointer + 1;
              end else begin
                frame_bad <= 1'b1;
              end
            end
          end else begin
            rx_state <= RX_END;
          end

        // the check sequence compare is registered, so the frame ends here
        RX_END:
          if (frame_bad || !crc_good || byte_count[11:2] == 10'h3FF ||
              below(16'(byte_count), 16'(MIN_FRAME - 4))) begin
            rx_state <= RX_IDLE;
          end else begin
            ram_write          <= 1'b1;
            ram_write_address  <= length_low_address;
            ram_write_data     <= byte_count[7:0];
            length_low_address <= write_pointer[ADDRESS_BITS-1:0];
            write_pointer      <= write_pointer + 1;
            rx_state           <= RX_LENGTH_LOW;
          end

        RX_LENGTH_LOW: begin
          ram_write           <= 1'b1;
          ram_write_address   <= length_high_address;
          ram_write_data      <= {4'h0, byte_count[11:8]};
          length_high_address <= write_pointer[ADDRESS_BITS-1:0];
          write_pointer       <= write_pointer + 1;
          rx_state            <= RX_LENGTH_HIGH;
        end

        RX_LENGTH_HIGH: begin
          data_start     <= write_pointer;
          frames_written <= frames_written + 8'd1;
          rx_state       <= RX_IDLE;
        end

        default:
          if (!rx_valid)
            rx_state <= RX_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Frame memory
  // ==========================================================================
  // read data follows read_next by two cycles, the second a fabric register
  logic [7:0]              memory [DEPTH];
  logic [ADDRESS_BITS-1:0] ram_read_address;
  logic [7:0]              ram_read_data;

  always_ff @(posedge rx_clk)
    if (ram_write)
      memory[ram_write_address] <= ram_write_data;

  always_ff @(posedge clk) begin
    if (read_next)
      ram_read_data <= memory[ram_read_address];
    read_data <= ram_read_data;
  end

  // ==========================================================================
  // eth_clk side
  // ==========================================================================
  (* keep *) logic [7:0] frames_gray_meta, frames_gray_eth;
  logic [7:0] frames_available, frames_read;
  logic [ADDRESS_BITS:0] read_pointer;

  always_ff @(posedge clk) begin
    frames_gray_meta <= frames_gray;
    frames_gray_eth  <= frames_gray_meta;
  end

  always_comb begin
    frames_available = frames_gray_eth;
    for (int i = 1; i < 8; i++)
      frames_available = frames_available ^ (frames_gray_eth >> i);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frames_read   <= '0;
      read_pointer  <= '0;
      read_gray_eth <= '0;
      frame_ready   <= 1'b0;
    end else begin
      if (read_next)
        read_pointer <= read_pointer + 1;
      if (frame_taken)
        frames_read <= frames_read + 8'd1;
      read_gray_eth <= read_pointer ^ (read_pointer >> 1);
      frame_ready   <= frames_available != frames_read && !frame_taken;
    end
  end

  assign ram_read_address = read_pointer[ADDRESS_BITS-1:0];

endmodule
