module pdet_regs
  import pdet_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             clk_regs,
  input  logic             rst_n,
  input  logic             apb_rst_seen_core,
  input  logic             xreq,
  input  logic             xwrite,
  input  logic [11:0]      xaddr,
  input  logic [31:0]      xwdata,
  output logic             xack,
  output logic [31:0]      xrdata,
  output logic             xerr,
  output logic [LANES-1:0] lane_enable,
  output lane_cfg_t        lane_cfg [LANES],
  output logic             dsss_enable,
  output logic [1:0]       dsss_rate,
  output logic [5:0]       dsss_threshold,
  output logic [31:0]      dsss_code,
  output logic [2:0]       chirp_sf_enable,
  output logic [1:0]       chirp_dsel,
  output logic [7:0]       chirp_threshold,
  output logic [3:0]       chirp_repeats,
  output logic [15:0]      nco_inc,
  output logic [15:0]      agc_period,
  output logic             agc_manual,
  output logic [5:0]       agc_manual_gain,
  input  logic             evt_overflow,
  input  logic [15:0]      evt_drops,
  output logic             evt_overflow_clear,
  input  logic             chirp_missed,
  output logic             chirp_missed_clear,
  output logic             table_req,
  output logic             table_write,
  output logic [7:0]       table_addr,
  output logic [31:0]      table_wdata,
  input  logic             table_ack,
  input  logic [31:0]      table_rdata,
  output logic             hist_req,
  output logic [8:0]       hist_addr,
  input  logic             hist_ack,
  input  logic [31:0]      hist_rdata,
  output logic             busy,
  output logic             ctrl_write,
  output logic             gain_write
);

  typedef enum logic [1:0] {
    IDLE,
    WAKE,
    ACCESS,
    WAIT
  } phase_t;

  logic        request;
  phase_t      phase;
  phase_t      phase_next;
  logic        live;
  logic        stale;
  logic        accept;
  logic        finish;
  logic        aligned;
  logic        in_fixed;
  logic        in_lanes;
  logic        in_table;
  logic        in_hist;
  logic [2:0]  lane_slot;
  logic [2:0]  lane_field;
  logic        read_only;
  logic        refused;
  logic        unit_access;
  logic        write;
  logic        status_write;
  logic        clear_overflow;
  logic        clear_missed;
  logic [5:0]  lane_bits;
  logic [31:0] lane_word [LANES];
  logic [31:0] lane_value;
  logic [31:0] read_value;
  logic [8:0]  unit_addr;

  // core half of the crossing
  pdet_sync u_xreq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreq),
    .q     (request)
  );

  // address decode
  assign aligned    = xaddr[1:0] == 2'b00;
  assign lane_slot  = xaddr[7:5];
  assign lane_field = xaddr[4:2];
  assign in_fixed   = aligned && xaddr[11:6] == '0 && xaddr[5:2] <= ADDR_CHIRP_CFG[5:2];
  assign in_lanes   = aligned && xaddr[11:8] == ADDR_LANE_BASE[11:8] && int'(lane_slot) < LANES && lane_field <= 3'd4;
  assign in_table   = aligned && xaddr[11:10] == ADDR_TABLE_BASE[11:10];
  assign in_hist    = aligned && xaddr[11] == ADDR_HIST0_BASE[11];

  assign read_only   = xaddr == ADDR_ID || xaddr == ADDR_EVT_DROPS || in_hist;
  assign refused     = !(in_fixed || in_lanes || in_table || in_hist)
                    || (xwrite && read_only)
                    || (in_table && chirp_sf_enable != '0);
  assign unit_access = (in_table || in_hist) && !refused;

  // access sequence
  // busy opens clk_regs two edges later, so the access waits in WAKE
  assign accept = phase == IDLE && request && !xack && !stale && !apb_rst_seen_core;
  assign finish = (phase == ACCESS && !unit_access) || (phase == WAIT && (table_ack || hist_ack));

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (accept) begin
          phase_next = WAKE;
        end
      end
      WAKE: begin
        if (apb_rst_seen_core) begin
          phase_next = IDLE;
        end else begin
          phase_next = ACCESS;
        end
      end
      ACCESS: begin
        if (unit_access) begin
          phase_next = WAIT;
        end else begin
          phase_next = IDLE;
        end
      end
      default: begin
        if (table_ack || hist_ack) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  assign write          = phase == ACCESS && xwrite && !refused;
  assign status_write   = write && xaddr == ADDR_STATUS;
  assign clear_overflow = status_write && xwdata[1];
  assign clear_missed   = status_write && xwdata[2];

  // apb_rst_seen_core drops the handshake, and a request must then be seen
  // low before one is taken. A table or history request that is already out
  // still completes, with its answer discarded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy  <= 1'b0;
      live  <= 1'b0;
      stale <= 1'b1;
      xack  <= 1'b0;
    end else begin
      phase <= phase_next;
      busy  <= phase_next != IDLE || clear_overflow || clear_missed;
      if (apb_rst_seen_core) begin
        live <= 1'b0;
      end else if (accept) begin
        live <= 1'b1;
      end
      if (apb_rst_seen_core) begin
        stale <= 1'b1;
      end else if (!request) begin
        stale <= 1'b0;
      end
      if (apb_rst_seen_core || !request) begin
        xack <= 1'b0;
      end else if (finish) begin
        xack <= live;
      end
    end
  end

  // A CTRL write is announced one edge ahead, so that the detectors' gates
  // pass the first edge that sees the new enables. A CTRL or AGC_CFG write
  // likewise opens the front end's gate for the edge that loads agc_gain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_write <= 1'b0;
      gain_write <= 1'b0;
    end else begin
      ctrl_write <= phase_next == ACCESS && xwrite && xaddr == ADDR_CTRL;
      gain_write <= phase_next == ACCESS && xwrite && (xaddr == ADDR_CTRL || xaddr == ADDR_AGC_CFG);
    end
  end

  // read data
  assign lane_bits = 6'(lane_enable);

  always_comb begin
    lane_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(lane_slot) == lane) begin
        lane_value = lane_word[lane];
      end
    end
  end

  // STATUS bits 0 and 3 belong to the apb side, which ends every access
  // during a core reset with an error, so both read 0 here
  always_comb begin
    case (xaddr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {15'd0, agc_manual, 1'b0, chirp_dsel, chirp_sf_enable, 1'b0, dsss_enable, 2'd0, lane_bits};
      ADDR_STATUS:    read_value = {29'd0, chirp_missed, evt_overflow, 1'b0};
      ADDR_EVT_DROPS: read_value = {16'd0, evt_drops};
      ADDR_NCO_INC:   read_value = {16'd0, nco_inc};
      ADDR_AGC_CFG:   read_value = {10'd0, agc_manual_gain, agc_period};
      ADDR_DSSS_CFG:  read_value = {18'd0, dsss_threshold, 6'd0, dsss_rate};
      ADDR_DSSS_CODE: read_value = dsss_code;
      ADDR_CHIRP_CFG: read_value = {20'd0, chirp_repeats, chirp_threshold};
      default:        read_value = in_lanes ? lane_value : '0;
    endcase
  end

  // Not reset: the apb side can still take the answer for two of its
  // edges after a core reset, and must then see the word that was read.
  always_ff @(posedge clk_regs) begin
    if (finish) begin
      if (phase == WAIT) begin
        xrdata <= hist_req ? hist_rdata : table_rdata;
      end else begin
        xrdata <= read_value;
      end
      xerr <= phase == ACCESS && refused;
    end
  end

  // global registers
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable     <= '0;
      dsss_enable     <= 1'b0;
      chirp_sf_enable <= '0;
      chirp_dsel      <= '0;
      agc_manual      <= 1'b0;
      nco_inc         <= '0;
      agc_period      <= 16'h0400;
      agc_manual_gain <= '0;
      dsss_rate       <= '0;
      dsss_threshold  <= 6'h1c;
      dsss_code       <= '0;
      chirp_threshold <= 8'h20;
      chirp_repeats   <= 4'h4;
    end else if (write) begin
      case (xaddr)
        ADDR_CTRL: begin
          lane_enable     <= xwdata[LANES-1:0];
          dsss_enable     <= xwdata[8];
          chirp_sf_enable <= xwdata[12:10];
          agc_manual      <= xwdata[16];
          // the decimation only changes while chirp detection is off
          if (chirp_sf_enable == '0) begin
            chirp_dsel <= xwdata[14:13];
          end
        end
        ADDR_NCO_INC: begin
          nco_inc <= xwdata[15:0];
        end
        ADDR_AGC_CFG: begin
          agc_period      <= xwdata[15:0];
          agc_manual_gain <= xwdata[21:16];
        end
        ADDR_DSSS_CFG: begin
          dsss_rate      <= xwdata[1:0];
          dsss_threshold <= xwdata[13:8];
        end
        ADDR_DSSS_CODE: begin
          dsss_code <= xwdata;
        end
        ADDR_CHIRP_CFG: begin
          chirp_threshold <= xwdata[7:0];
          chirp_repeats   <= xwdata[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // lane registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_cfg_t settings;
    logic      lane_write;

    assign lane_write = write && in_lanes && int'(lane_slot) == lane;

    always_ff @(posedge clk_regs or negedge rst_n) begin
      if (!rst_n) begin
        settings <= '0;
      end else if (lane_write) begin
        case (lane_field)
          3'd0: begin
            settings.step       <= xwdata[15:0];
            settings.four_level <= xwdata[16];
          end
          3'd1: begin
            settings.level <= xwdata[15:0];
          end
          3'd2: begin
            settings.sync_sign <= xwdata;
          end
          3'd3: begin
            settings.sync_mag <= xwdata;
          end
          default: begin
            settings.max_errors <= xwdata[5:0];
          end
        endcase
      end
    end

    assign lane_cfg[lane] = settings;

    assign lane_word[lane] = lane_field == 3'd0 ? {15'd0, settings.four_level, settings.step}
                           : lane_field == 3'd1 ? {16'd0, settings.level}
                           : lane_field == 3'd2 ? settings.sync_sign
                           : lane_field == 3'd3 ? settings.sync_mag
                           : {26'd0, settings.max_errors};
  end

  // status clear pulses
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      evt_overflow_clear <= 1'b0;
      chirp_missed_clear <= 1'b0;
    end else begin
      evt_overflow_clear <= clear_overflow;
      chirp_missed_clear <= clear_missed;
    end
  end

  // table and history requests
  // these enable srams, so reset clears them synchronously
  always_ff @(posedge clk_regs) begin
    if (!rst_n) begin
      table_req <= 1'b0;
      hist_req  <= 1'b0;
    end else begin
      if (table_ack) begin
        table_req <= 1'b0;
      end else if (phase == ACCESS && unit_access && in_table) begin
        table_req <= 1'b1;
      end
      if (hist_ack) begin
        hist_req <= 1'b0;
      end else if (phase == ACCESS && unit_access && in_hist) begin
        hist_req <= 1'b1;
      end
    end
  end

  // request data, held until the unit answers
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      unit_addr   <= '0;
      table_write <= 1'b0;
      table_wdata <= '0;
    end else if (phase == ACCESS && unit_access) begin
      unit_addr   <= {xaddr[10] == ADDR_HIST1_BASE[10], xaddr[9:2]};
      table_write <= xwrite;
      table_wdata <= xwdata;
    end
  end

  assign table_addr = unit_addr[7:0];
  assign hist_addr  = unit_addr;

endmodule
