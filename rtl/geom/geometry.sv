// Geometry unit

module geometry #(
  parameter LINES = 480
) (
  input  logic         clk_ctl,
  input  logic         rst_ctl,
  input  logic         mem_reset,

  input  logic         list_valid,
  output logic         list_ready,
  input  logic [1:0]   list_kind,
  input  logic [31:0]  list_word,
  output logic         geom_parse_error,
  output logic         geom_drained,

  input  logic         back_half,

  output logic         lsw_valid,
  input  logic         lsw_ready,
  output logic         lsw_write,
  output logic [18:0]  lsw_addr,
  output logic [35:0]  lsw_wdata,
  input  logic         lsr_valid,
  input  logic [35:0]  lsr_data,
  input  logic         list_writes_done,

  input  logic         clk_render,
  input  logic [8:0]   head_addr,
  input  logic         head_half,
  output logic [13:0]  head_data
);

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_START   = 2'd1;
  localparam logic [1:0] KIND_END     = 2'd2;
  localparam logic [1:0] KIND_DISCARD = 2'd3;

  localparam logic [7:0] OP_VIEW     = 8'h01;
  localparam logic [7:0] OP_MATRIX   = 8'h02;
  localparam logic [7:0] OP_LIGHT    = 8'h03;
  localparam logic [7:0] OP_VERTEX   = 8'h04;
  localparam logic [7:0] OP_TEXTURE  = 8'h05;
  localparam logic [7:0] OP_MATERIAL = 8'h06;
  localparam logic [7:0] OP_TRIANGLE = 8'h07;

  localparam int MAX_VERTICES  = 6144;
  localparam int MAX_TRIANGLES = 2048;

  typedef enum logic [1:0] {L_IDLE, L_BUILD, L_BAD} list_state_t;

  list_state_t list_state;

  // List state
  logic        half;
  logic [15:0] focal;
  logic [15:0] matrix [0:8];
  logic [31:0] translation [0:2];
  logic [7:0]  ambient, diffuse;
  logic [15:0] light [0:2];
  logic [14:0] texture_mode;
  logic [18:0] texture_base;
  logic [17:0] material;
  logic [12:0] vertex_count;
  logic [11:0] triangle_count;

  // Record being parsed
  logic [7:0]  opcode;
  logic [3:0]  word_index;
  logic [31:0] held_word [0:2];

  // Units
  logic         vertex_in_valid, vertex_in_ready;
  logic         vertex_out_valid, vertex_out_ready;
  logic [111:0] vertex_out;
  logic         job_valid, job_ready;
  logic         triangle_idle;
  logic         rec_valid, rec_ready;
  logic [827:0] rec_body;
  logic [8:0]   rec_bucket;
  logic         writer_idle, sweeping;
  logic         list_begin;
  logic         rd_valid, rd_ready;
  logic [18:0]  rd_addr;
  logic         wr_valid, wr_ready;
  logic [18:0]  wr_addr;
  logic [35:0]  wr_data;
  logic         vw_valid, vw_ready;
  logic [18:0]  vw_addr;
  logic [35:0]  vw_data;

  // Decode the item on the stream
  logic        is_data, first_word, last_word;
  logic [7:0]  item_opcode;
  logic [3:0]  record_words;
  logic        opcode_error;
  logic        index_error;
  logic        vertex_path_idle;
  logic        all_idle;
  logic        drain_pending;

  assign vertex_path_idle = vertex_in_ready && !vertex_out_valid;
  assign all_idle = vertex_path_idle && triangle_idle && !job_valid && writer_idle
                 && !lsw_valid;

  always_comb begin
    is_data     = list_kind == KIND_DATA;
    first_word  = word_index == 4'd0;
    item_opcode = first_word ? list_word[31:24] : opcode;
    case (item_opcode)
      OP_VIEW, OP_MATERIAL: record_words = 4'd1;
      OP_MATRIX:            record_words = 4'd9;
      OP_LIGHT:             record_words = 4'd3;
      OP_VERTEX:            record_words = 4'd4;
      OP_TEXTURE:           record_words = 4'd2;
      OP_TRIANGLE:          record_words = 4'd2;
      default:              record_words = 4'd0;
    endcase
    last_word = word_index == record_words - 4'd1;
    opcode_error = first_word
                && (record_words == 4'd0
                    || (item_opcode == OP_VERTEX && vertex_count == 13'(MAX_VERTICES))
                    || (item_opcode == OP_TRIANGLE && triangle_count == 12'(MAX_TRIANGLES)));
    index_error = item_opcode == OP_TRIANGLE && last_word
               && (13'(held_word[0][12:0]) >= vertex_count
                   || list_word[12:0] >= vertex_count
                   || list_word[25:13] >= vertex_count);
  end

  // Decide whether the item can be taken now
  always_comb begin
    list_ready = 1'b1;
    case (list_kind)
      KIND_START:
        list_ready = all_idle && !drain_pending && !sweeping;
      KIND_DATA:
        if (list_state == L_BUILD && !opcode_error) begin
          if (first_word && (item_opcode == OP_MATRIX || item_opcode == OP_LIGHT))
            list_ready = vertex_path_idle;
          else if (item_opcode == OP_VERTEX && last_word)
            list_ready = vertex_in_ready;
          else if (item_opcode == OP_TRIANGLE && last_word && !index_error)
            list_ready = !job_valid && vertex_path_idle;
        end
      default: ;
    endcase
  end

  logic take;
  assign take = list_valid && list_ready;

  // Parse the list
  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      list_state          <= L_IDLE;
      drain_pending       <= 1'b0;
      geom_parse_error    <= 1'b0;
      word_index          <= '0;
      opcode              <= '0;
      vertex_count        <= '0;
      triangle_count      <= '0;
      half                <= 1'b0;
    end else begin
      geom_parse_error <= 1'b0;
      if (drain_pending && all_idle && !sweeping && list_writes_done)
        drain_pending <= 1'b0;
      if (take) begin
        case (list_kind)
          KIND_START: begin
            list_state          <= L_BUILD;
            word_index          <= '0;
            vertex_count        <= '0;
            triangle_count      <= '0;
            half                <= back_half;
          end
          // A list that ends inside a record is bad
          KIND_END: begin
            if (list_state == L_BUILD && word_index == 4'd0)
              drain_pending <= 1'b1;
            else if (list_state != L_BAD)
              geom_parse_error <= 1'b1;
            list_state <= L_IDLE;
          end
          KIND_DISCARD: begin
            if (list_state == L_BUILD)
              list_state <= L_BAD;
            drain_pending <= 1'b0;
          end
          default:
            if (list_state == L_IDLE) begin
              geom_parse_error <= 1'b1;
            end else if (list_state == L_BUILD) begin
              if (opcode_error || index_error) begin
                geom_parse_error <= 1'b1;
                list_state       <= L_BAD;
              end else begin
                if (first_word)
                  opcode <= list_word[31:24];
                word_index <= last_word ? 4'd0 : word_index + 1'b1;
                if (item_opcode == OP_VERTEX && last_word)
                  vertex_count <= vertex_count + 1'b1;
                if (item_opcode == OP_TRIANGLE && last_word)
                  triangle_count <= triangle_count + 1'b1;
              end
            end
        endcase
      end
    end
  end

  assign list_begin = take && list_kind == KIND_START;

  // Hold the words of multi-word records and update the list state
  always_ff @(posedge clk_ctl) begin
    if (list_begin) begin
      focal <= 16'd400;
      for (int k = 0; k < 9; k++)
        matrix[k] <= (k == 0 || k == 4 || k == 8) ? 16'd4096 : 16'd0;
      for (int k = 0; k < 3; k++) begin
        translation[k] <= '0;
        light[k]       <= '0;
      end
      ambient      <= 8'd255;
      diffuse      <= 8'd0;
      texture_mode <= '0;
      texture_base <= '0;
      material     <= '0;
    end else if (take && is_data && list_state == L_BUILD && !opcode_error && !index_error) begin
      if (word_index < 4'd3)
        held_word[word_index[1:0]] <= list_word;
      case (item_opcode)
        OP_VIEW:
          focal <= list_word[15:0];
        OP_MATRIX:
          case (word_index)
            4'd1: begin matrix[0] <= list_word[15:0]; matrix[1] <= list_word[31:16]; end
            4'd2: begin matrix[2] <= list_word[15:0]; matrix[3] <= list_word[31:16]; end
            4'd3: begin matrix[4] <= list_word[15:0]; matrix[5] <= list_word[31:16]; end
            4'd4: begin matrix[6] <= list_word[15:0]; matrix[7] <= list_word[31:16]; end
            4'd5: matrix[8] <= list_word[15:0];
            4'd6: translation[0] <= list_word;
            4'd7: translation[1] <= list_word;
            4'd8: translation[2] <= list_word;
            default: ;
          endcase
        OP_LIGHT:
          case (word_index)
            4'd0: begin ambient <= list_word[15:8]; diffuse <= list_word[7:0]; end
            4'd1: begin light[0] <= list_word[15:0]; light[1] <= list_word[31:16]; end
            4'd2: light[2] <= list_word[15:0];
            default: ;
          endcase
        OP_TEXTURE:
          if (first_word)
            texture_mode <= list_word[14:0];
          else
            texture_base <= list_word[18:0];
        OP_MATERIAL:
          material <= list_word[17:0];
        default: ;
      endcase
    end
  end

  // Vertices
  assign vertex_in_valid = take && is_data && list_state == L_BUILD
                        && item_opcode == OP_VERTEX && last_word && !opcode_error;

  geom_vertex vertex_unit (
    .clk         (clk_ctl),
    .rst         (rst_ctl),
    .in_valid    (vertex_in_valid),
    .in_ready    (vertex_in_ready),
    .in_normal   (held_word[0][23:0]),
    .in_word1    (held_word[1]),
    .in_word2    (held_word[2]),
    .in_word3    (list_word[15:0]),
    .matrix      ({matrix[8], matrix[7], matrix[6], matrix[5], matrix[4],
                   matrix[3], matrix[2], matrix[1], matrix[0]}),
    .translation ({translation[2], translation[1], translation[0]}),
    .light       ({light[2], light[1], light[0]}),
    .ambient     (ambient),
    .diffuse     (diffuse),
    .out_valid   (vertex_out_valid),
    .out_ready   (vertex_out_ready),
    .out_vertex  (vertex_out)
  );

  // Store each vertex as four words at 4n
  logic [12:0] vertex_stored;
  logic [1:0]  vertex_word;
  logic [143:0] vertex_vector;

  assign vertex_vector    = {32'b0, vertex_out};
  assign vw_valid         = vertex_out_valid;
  assign vw_addr          = {half, 3'b0, vertex_stored, vertex_word};
  assign vw_data          = vertex_vector[36*vertex_word +: 36];
  assign vertex_out_ready = vw_ready && vertex_word == 2'd3;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl) begin
      vertex_stored <= '0;
      vertex_word   <= '0;
    end else if (list_begin) begin
      vertex_stored <= '0;
      vertex_word   <= '0;
    end else if (vw_valid && vw_ready) begin
      vertex_word <= vertex_word + 1'b1;
      if (vertex_word == 2'd3)
        vertex_stored <= vertex_stored + 1'b1;
    end
  end

  // Triangles
  logic [12:0] job_index [0:2];
  logic [15:0] job_focal;
  logic        job_half;
  logic [1:0]  job_cull;
  logic        job_shadow;
  logic [48:0] job_fields;

  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl)
      job_valid <= 1'b0;
    else if (take && is_data && list_state == L_BUILD && item_opcode == OP_TRIANGLE
             && last_word && !opcode_error && !index_error)
      job_valid <= 1'b1;
    else if (job_ready)
      job_valid <= 1'b0;
  end

  always_ff @(posedge clk_ctl) begin
    if (take && is_data && item_opcode == OP_TRIANGLE && last_word) begin
      job_index[0] <= held_word[0][12:0];
      job_index[1] <= list_word[12:0];
      job_index[2] <= list_word[25:13];
      job_focal    <= focal;
      job_half     <= half;
      job_cull     <= material[5:4];
      job_shadow   <= material[17];
      job_fields   <= {texture_base, texture_mode[13:10], texture_mode[9:7],
                       texture_mode[6:4], texture_mode[3], texture_mode[2],
                       texture_mode[1:0], texture_mode[14], material[3:2],
                       material[1], material[0], material[16:6]};
    end
  end

  geom_triangle #(.LINES(LINES)) triangle_unit (
    .clk            (clk_ctl),
    .rst            (rst_ctl),
    .mem_reset      (mem_reset),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_index0     (job_index[0]),
    .job_index1     (job_index[1]),
    .job_index2     (job_index[2]),
    .job_half       (job_half),
    .job_focal      (job_focal),
    .job_cull_back  (job_cull[0]),
    .job_cull_front (job_cull[1]),
    .job_fields     (job_fields),
    .job_shadow     (job_shadow),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_addr        (rd_addr),
    .lsr_valid      (lsr_valid),
    .lsr_data       (lsr_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_body       (rec_body),
    .rec_bucket     (rec_bucket),
    .idle           (triangle_idle)
  );

  // Records, links and tables
  geom_writer writer (
    .clk_ctl    (clk_ctl),
    .rst_ctl    (rst_ctl),
    .list_begin (list_begin),
    .half       (half),
    .sweeping   (sweeping),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_body   (rec_body),
    .rec_bucket (rec_bucket),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .clk_render (clk_render),
    .head_addr  (head_addr),
    .head_half  (head_half),
    .head_data  (head_data),
    .idle       (writer_idle)
  );

  // Share the SRAM port: vertex writes, then vertex reads, then records
  logic port_load;
  assign port_load = !lsw_valid || lsw_ready;
  assign vw_ready  = port_load;
  assign rd_ready  = port_load && !vw_valid;
  assign wr_ready  = port_load && !vw_valid && !rd_valid;

  // Drop a read that waits in the register through a clk_mem reset, which
  // loses the reads ahead of it. Sent after the reset, its return would be
  // taken as the first word of a later fetch. Writes wait and go out after it.
  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl)
      lsw_valid <= 1'b0;
    else if (port_load)
      lsw_valid <= vw_valid || rd_valid || wr_valid;
    else if (mem_reset && !lsw_write)
      lsw_valid <= 1'b0;
  end

  always_ff @(posedge clk_ctl) begin
    if (port_load) begin
      if (vw_valid) begin
        lsw_write <= 1'b1;
        lsw_addr  <= vw_addr;
        lsw_wdata <= vw_data;
      end else if (rd_valid) begin
        lsw_write <= 1'b0;
        lsw_addr  <= rd_addr;
        lsw_wdata <= '0;
      end else begin
        lsw_write <= 1'b1;
        lsw_addr  <= wr_addr;
        lsw_wdata <= wr_data;
      end
    end
  end

  // Report the drained list once the memory has performed every write
  always_ff @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl)
      geom_drained <= 1'b0;
    else
      geom_drained <= drain_pending && all_idle && !sweeping && list_writes_done;
  end

endmodule
