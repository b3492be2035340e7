// ----------------------------------------------------------------------
// mcs_regs.sv    APB register file and core handshake
// ----------------------------------------------------------------------

module mcs_regs (
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic [11:0]      apb_paddr,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  logic             clk,
  input  logic             core_rst_n,
  output logic             run_start,
  output logic [7:0][2:0]  start_map,
  input  logic             run_busy,
  input  logic [11:0]      run_status
);

  localparam logic [31:0] ID_VALUE     = 32'h4D435331;
  localparam logic [23:0] IDENTITY_MAP = 24'hFAC688;

  localparam logic [9:0]  ADDR_ID        = 10'h000;
  localparam logic [9:0]  ADDR_CTRL      = 10'h001;
  localparam logic [9:0]  ADDR_STATUS    = 10'h002;
  localparam logic [9:0]  ADDR_GROUP_MAP = 10'h003;

  localparam logic [1:0]  CMD_STATUS = 2'd0;
  localparam logic [1:0]  CMD_START  = 2'd1;
  localparam logic [1:0]  CMD_CHECK  = 2'd2;

  // ----------------------------------------------------------------------
  // Crossings
  // ----------------------------------------------------------------------

  logic         request;
  logic         request_core;
  logic         acknowledge;
  logic         acknowledge_apb;
  logic         core_alive_apb;
  logic         ack_error;
  logic [11:0]  ack_status;

  mcs_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  mcs_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  mcs_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_alive_apb)
  );

  // ----------------------------------------------------------------------
  // APB decode
  // ----------------------------------------------------------------------

  logic [7:0][2:0] group_map;
  logic [7:0]      map_hits;
  logic            map_valid;
  logic            core_access;
  logic [1:0]      access_command;
  logic            local_error;
  logic [31:0]     local_data;

  always_comb begin
    map_hits = '0;
    for (int g = 0; g < 8; g++) begin
      map_hits[apb_pwdata[3*g +: 3]] = 1'b1;
    end
    map_valid = &map_hits;
  end

  always_comb begin
    core_access    = 1'b0;
    access_command = CMD_STATUS;
    local_error    = 1'b0;
    local_data     = '0;

    case (apb_paddr[11:2])
      ADDR_ID: begin
        local_data = apb_pwrite ? '0 : ID_VALUE;
      end
      ADDR_CTRL: begin
        core_access    = apb_pwrite & apb_pwdata[0];
        access_command = CMD_START;
      end
      ADDR_STATUS: begin
        core_access    = ~apb_pwrite;
        access_command = CMD_STATUS;
      end
      ADDR_GROUP_MAP: begin
        core_access    = apb_pwrite & map_valid;
        access_command = CMD_CHECK;
        local_error    = apb_pwrite & ~map_valid;
        local_data     = apb_pwrite ? '0 : {8'h00, group_map};
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  // ----------------------------------------------------------------------
  // APB side of the handshake
  // ----------------------------------------------------------------------

  logic         ready;
  logic         waiting;
  logic [1:0]   command;
  logic         new_access;

  assign new_access = apb_psel & ~ready & ~waiting;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ready       <= 1'b0;
      waiting     <= 1'b0;
      request     <= 1'b0;
      apb_pslverr <= 1'b0;
      group_map   <= IDENTITY_MAP;
    end else begin
      ready <= 1'b0;

      if (new_access) begin
        if (!core_access) begin
          ready       <= 1'b1;
          apb_pslverr <= local_error;
        end else if (!core_alive_apb) begin
          ready       <= 1'b1;
          apb_pslverr <= 1'b1;
        end else begin
          waiting <= 1'b1;
          request <= ~acknowledge_apb;
        end
      end else if (waiting) begin
        // A core reset seen here ends the access even if the acknowledge
        // arrived in the same cycle.
        if (!core_alive_apb) begin
          waiting     <= 1'b0;
          request     <= 1'b0;
          ready       <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (request && acknowledge_apb) begin
          waiting     <= 1'b0;
          request     <= 1'b0;
          ready       <= 1'b1;
          apb_pslverr <= ack_error;
          if (command == CMD_CHECK && !ack_error) begin
            group_map <= apb_pwdata[23:0];
          end
        end else if (!request && !acknowledge_apb) begin
          request <= 1'b1;
        end
      end
    end
  end

  // Read data, zero for writes, errors and accesses that meet a core reset
  always_ff @(posedge pclk) begin
    if (new_access && !core_access) begin
      apb_prdata <= local_data;
    end else if (waiting && core_alive_apb && request && acknowledge_apb && command == CMD_STATUS) begin
      apb_prdata <= {20'h00000, ack_status};
    end else begin
      apb_prdata <= '0;
    end
  end

  // The core samples the command and map while its synchronized request is
  // high, which lasts past a presetn that drops the request, so presetn
  // leaves them alone. They change only as a new access raises the request.
  always_ff @(posedge pclk) begin
    if (apb_rst_n && new_access && core_access) begin
      command   <= access_command;
      start_map <= group_map;
    end
  end

  assign apb_pready = ready & apb_rst_n;

  // ----------------------------------------------------------------------
  // Core side of the handshake
  // ----------------------------------------------------------------------

  // The core takes a request only after it has seen the request low since
  // its reset, so a request left over from before the reset is ignored.
  logic        armed;
  logic        serving;
  logic [1:0]  core_command;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed       <= 1'b0;
      serving     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed   <= armed | ~request_core;
      serving <= armed & request_core & ~acknowledge & ~serving;

      if (serving) begin
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The pclk side can take the answer up to two pclk cycles after a core
  // reset has cleared the acknowledge, so the reset leaves the answer alone.
  // It changes only in the serving cycle.
  always_ff @(posedge clk) begin
    if (serving) begin
      ack_error  <= run_busy & (core_command != CMD_STATUS);
      ack_status <= run_status;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && request_core && !acknowledge && !serving) begin
      core_command <= command;
    end
  end

  assign run_start = serving & (core_command == CMD_START) & ~run_busy;

endmodule
