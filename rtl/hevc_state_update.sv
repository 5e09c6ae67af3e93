// ==========================================================================
// hevc_state_update.sv
// HEVC context state transition and cost index
// ==========================================================================

module hevc_state_update (
  input  logic [6:0] state,
  input  logic       bin,
  output logic [6:0] cost_index,
  output logic [6:0] state_next
);

  logic [5:0] probability;
  logic       most_probable;
  logic       least;
  logic [5:0] after_least;
  logic [5:0] after_most;

  assign probability   = state[6:1];
  assign most_probable = state[0];
  assign least         = bin ^ most_probable;
  assign cost_index    = {probability, least};

  // transIdxLps of ITU-T H.265 table 9-53
  always_comb begin
    case (probability)
      6'd0:    after_least = 6'd0;
      6'd1:    after_least = 6'd0;
      6'd2:    after_least = 6'd1;
      6'd3:    after_least = 6'd2;
      6'd4:    after_least = 6'd2;
      6'd5:    after_least = 6'd4;
      6'd6:    after_least = 6'd4;
      6'd7:    after_least = 6'd5;
      6'd8:    after_least = 6'd6;
      6'd9:    after_least = 6'd7;
      6'd10:   after_least = 6'd8;
      6'd11:   after_least = 6'd9;
      6'd12:   after_least = 6'd9;
      6'd13:   after_least = 6'd11;
      6'd14:   after_least = 6'd11;
      6'd15:   after_least = 6'd12;
      6'd16:   after_least = 6'd13;
      6'd17:   after_least = 6'd13;
      6'd18:   after_least = 6'd15;
      6'd19:   after_least = 6'd15;
      6'd20:   after_least = 6'd16;
      6'd21:   after_least = 6'd16;
      6'd22:   after_least = 6'd18;
      6'd23:   after_least = 6'd18;
      6'd24:   after_least = 6'd19;
      6'd25:   after_least = 6'd19;
      6'd26:   after_least = 6'd21;
      6'd27:   after_least = 6'd21;
      6'd28:   after_least = 6'd22;
      6'd29:   after_least = 6'd22;
      6'd30:   after_least = 6'd23;
      6'd31:   after_least = 6'd24;
      6'd32:   after_least = 6'd24;
      6'd33:   after_least = 6'd25;
      6'd34:   after_least = 6'd26;
      6'd35:   after_least = 6'd26;
      6'd36:   after_least = 6'd27;
      6'd37:   after_least = 6'd27;
      6'd38:   after_least = 6'd28;
      6'd39:   after_least = 6'd29;
      6'd40:   after_least = 6'd29;
      6'd41:   after_least = 6'd30;
      6'd42:   after_least = 6'd30;
      6'd43:   after_least = 6'd30;
      6'd44:   after_least = 6'd31;
      6'd45:   after_least = 6'd32;
      6'd46:   after_least = 6'd32;
      6'd47:   after_least = 6'd33;
      6'd48:   after_least = 6'd33;
      6'd49:   after_least = 6'd33;
      6'd50:   after_least = 6'd34;
      6'd51:   after_least = 6'd34;
      6'd52:   after_least = 6'd35;
      6'd53:   after_least = 6'd35;
      6'd54:   after_least = 6'd35;
      6'd55:   after_least = 6'd36;
      6'd56:   after_least = 6'd36;
      6'd57:   after_least = 6'd36;
      6'd58:   after_least = 6'd37;
      6'd59:   after_least = 6'd37;
      6'd60:   after_least = 6'd37;
      6'd61:   after_least = 6'd38;
      6'd62:   after_least = 6'd38;
      default: after_least = 6'd63;
    endcase
  end

  // transIdxMps stops at 62; state 63 stays
  assign after_most = (probability < 6'd62) ? probability + 6'd1 : probability;

  always_comb begin
    if (least) begin
      state_next = {after_least, (probability == 6'd0) ? ~most_probable : most_probable};
    end else begin
      state_next = {after_most, most_probable};
    end
  end

endmodule
