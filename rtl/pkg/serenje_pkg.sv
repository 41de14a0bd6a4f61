package serenje_pkg;

  // constants serve the units and the testbench, so not every one is used in each
  /* verilator lint_off UNUSEDPARAM */

  // sizes
  localparam int PORTS          = 4;
  localparam int TAG_BITS       = 8;
  localparam int TAGS           = 256;
  localparam int GEN_BITS       = 4;
  localparam int ID_BITS        = 4;
  localparam int IDS            = 16;
  localparam int EPOCH_BITS     = 4;
  localparam int SEQ_BITS       = 16;
  localparam int TIME_BITS      = 32;
  localparam int OUTSTANDING_MAX = 160;
  localparam int OUTSTANDING_BASE = 128;
  localparam int MAX_MESSAGES   = 8;
  localparam int MAX_PAYLOAD_WORDS = 16;
  localparam int MAX_FRAME_LINK_WORDS = 68;
  localparam int SDRAM_ADDR_BITS = 24;

  typedef logic [TAG_BITS-1:0]   tag_t;
  typedef logic [GEN_BITS-1:0]   gen_t;
  typedef logic [ID_BITS-1:0]    id_t;
  typedef logic [EPOCH_BITS-1:0] epoch_t;
  typedef logic [TIME_BITS-1:0]  time_t;

  // lane training patterns, sent MSB first on every lane
  localparam logic [15:0] TRAINING_PATTERN_A = 16'h0F53;
  localparam logic [15:0] TRAINING_PATTERN_B = 16'h3AC1;

  // frame length word
  typedef struct packed {
    logic [7:0] check;
    logic [7:0] length;
  } length_word_t;

  localparam logic [7:0] LENGTH_CHECK_POLY = 8'h07;
  localparam logic [7:0] LENGTH_CHECK_INIT = 8'hFF;
  localparam logic [15:0] FRAME_CRC_POLY   = 16'h1021;
  localparam logic [15:0] FRAME_CRC_INIT   = 16'hFFFF;

  function automatic logic [7:0] length_check(input logic [7:0] length);
    logic [7:0] crc;
    crc = LENGTH_CHECK_INIT;
    for (int i = 7; i >= 0; i--) begin
      if (crc[7] ^ length[i]) crc = {crc[6:0], 1'b0} ^ LENGTH_CHECK_POLY;
      else crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_word(input logic [15:0] crc_in, input logic [15:0] word);
    logic [15:0] crc;
    crc = crc_in;
    for (int i = 15; i >= 0; i--) begin
      if (crc[15] ^ word[i]) crc = {crc[14:0], 1'b0} ^ FRAME_CRC_POLY;
      else crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // frame header
  typedef enum logic [3:0] {
    FRAME_DATA      = 4'd0,
    FRAME_READY     = 4'd1,
    FRAME_READY_ACK = 4'd2
  } frame_kind_t;

  typedef struct packed {
    frame_kind_t kind;
    logic [3:0]  count;
    epoch_t      epoch;
    logic [3:0]  reserved;
    logic [15:0] credit;
  } frame_header_t;

  // messages
  typedef enum logic [1:0] {
    MESSAGE_REQUEST    = 2'b01,
    MESSAGE_COMPLETION = 2'b10
  } message_type_t;

  typedef enum logic {
    OP_READ  = 1'b0,
    OP_WRITE = 1'b1
  } op_t;

  typedef struct packed {
    message_type_t message;
    op_t           op;
    logic [3:0]    length;
    id_t           id;
    gen_t          gen;
    epoch_t        epoch;
    logic [4:0]    reserved;
    tag_t          tag;
  } request_header_t;

  typedef enum logic [1:0] {
    STATUS_OKAY   = 2'd0,
    STATUS_SLVERR = 2'd1,
    STATUS_DECERR = 2'd2,
    STATUS_RESERVED = 2'd3
  } status_t;

  typedef struct packed {
    message_type_t message;
    op_t           op;
    logic [3:0]    length;
    logic [3:0]    offset;
    logic          last;
    status_t       status;
    gen_t          gen;
    epoch_t        epoch;
    logic [1:0]    reserved;
    tag_t          tag;
  } completion_header_t;

  // expected data, shared by bus engine, scoreboard and testbench
  function automatic logic [31:0] payload_word(input logic [31:0] seed, input logic [31:0] address);
    logic [31:0] x;
    x = address ^ seed;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x + {seed[15:0], seed[31:16]};
  endfunction

  // words of a 64-byte block touched by one request
  function automatic logic [15:0] words_of(input logic [3:0] offset, input logic [3:0] length);
    logic [15:0] span;
    span = ~(16'hFFFE << length);
    return span << offset;
  endfunction

  // descriptors, eight words each
  typedef enum logic [3:0] {
    DESC_END   = 4'd0,
    DESC_READ  = 4'd1,
    DESC_WRITE = 4'd2,
    DESC_LOOP  = 4'd3,
    DESC_FENCE = 4'd4,
    DESC_DELAY = 4'd5
  } descriptor_op_t;

  typedef enum logic [1:0] {
    ADDRESS_LINEAR = 2'd0,
    ADDRESS_RANDOM = 2'd1
  } address_mode_t;

  typedef struct packed {
    logic [31:0]    reserved7;
    logic [31:0]    reserved6;
    logic [31:0]    loop_body;
    logic [31:0]    seed;
    logic [31:0]    stride;
    logic [31:0]    base;
    logic [31:0]    count;
    descriptor_op_t op;
    logic [3:0]     length;
    id_t            id_first;
    logic [3:0]     id_count;
    address_mode_t  address_mode;
    logic [13:0]    gap;
  } descriptor_t;

  // error and record classes
  typedef enum logic [3:0] {
    CLASS_TRACE          = 4'd0,
    CLASS_UNEXPECTED_TAG = 4'd1,
    CLASS_DUPLICATE      = 4'd2,
    CLASS_STALE_EPOCH    = 4'd3,
    CLASS_GAP_OVERRUN    = 4'd4,
    CLASS_ORDER          = 4'd5,
    CLASS_MISCOMPARE     = 4'd6,
    CLASS_BAD_STATUS     = 4'd7,
    CLASS_LATE           = 4'd8,
    CLASS_TIMEOUT        = 4'd9,
    CLASS_RETRAIN        = 4'd10,
    CLASS_REPAIR_FAILED  = 4'd11,
    CLASS_MALFORMED      = 4'd12,
    CLASS_MARK           = 4'd13
  } record_class_t;

  // scoreboard event, one per record
  typedef struct packed {
    record_class_t record_class;
    logic          primary;
    op_t           op;
    tag_t          tag;
    gen_t          gen;
    id_t           id;
    epoch_t        epoch;
    logic [3:0]    offset;
    logic [31:0]   time_stamp;
    logic [31:0]   detail_a;
    logic [31:0]   detail_b;
  } judge_event_t;

  // completion log record, four words in ring order
  typedef struct packed {
    logic [31:0]   detail_b;
    logic [31:0]   detail_a;
    logic [31:0]   time_stamp;
    record_class_t record_class;
    logic [1:0]    port;
    logic          primary;
    op_t           op;
    tag_t          tag;
    gen_t          gen;
    id_t           id;
    epoch_t        epoch;
    logic [3:0]    offset;
  } log_record_t;

  // sdram map, in 32-bit words
  localparam logic [23:0] SDRAM_SCRIPT_BASE = 24'h00_0000;
  localparam logic [23:0] SDRAM_LOG_BASE    = 24'h80_0000;
  localparam int          LOG_RING_RECORDS  = 2 * 1024 * 1024;

  // host packets
  localparam logic [7:0] HOST_REG_READ   = 8'h10;
  localparam logic [7:0] HOST_REG_WRITE  = 8'h11;
  localparam logic [7:0] HOST_MEM_READ   = 8'h20;
  localparam logic [7:0] HOST_MEM_WRITE  = 8'h21;
  localparam logic [7:0] HOST_RESPONSE   = 8'h80;
  localparam logic [7:0] HOST_ERROR      = 8'hEE;

  // register map, byte addresses
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_VERSION         = 16'h0004;
  localparam logic [15:0] REG_CONTROL         = 16'h0008;
  localparam logic [15:0] REG_STATUS          = 16'h000C;
  localparam logic [15:0] REG_TIME_LOW        = 16'h0010;
  localparam logic [15:0] REG_TIME_HIGH       = 16'h0014;
  localparam logic [15:0] REG_LOG_WRITTEN     = 16'h0018;
  localparam logic [15:0] REG_LOG_RING_SIZE   = 16'h001C;
  localparam logic [15:0] REG_LOG_CONTROL     = 16'h0020;
  localparam logic [15:0] REG_LOG_POINTER     = 16'h0024;
  localparam logic [15:0] REG_LOG_WRAPS       = 16'h0028;
  localparam logic [15:0] REG_LOG_TRIGGER     = 16'h002C;
  localparam logic [15:0] REG_LOG_POST_COUNT  = 16'h0030;
  localparam logic [15:0] REG_LOG_DROPPED     = 16'h0034;
  localparam logic [15:0] REG_LOG_READ        = 16'h0038;
  localparam logic [15:0] REG_LOG_OVERRUN     = 16'h003C;
  localparam logic [15:0] REG_MEM_STATUS      = 16'h0040;
  localparam logic [15:0] REG_MEM_BYTES       = 16'h0044;
  localparam logic [15:0] REG_FLASH_CONTROL   = 16'h0060;
  localparam logic [15:0] REG_FLASH_DATA      = 16'h0064;
  localparam logic [15:0] REG_FLASH_STATUS    = 16'h0068;
  localparam logic [15:0] REG_BOOT            = 16'h006C;

  localparam logic [31:0] ID_VALUE = 32'h5345_5131;

  // release 1.0 configuration builds keep version 1 with bit 0 clear and differ in the minor version
  // only, so the released golden image (32'h0001_0000) stays apart from later builds of it
  localparam logic [31:0] VERSION_FIELD_UPGRADE = 32'h0002_0401;
  localparam logic [31:0] VERSION_RELEASE1      = 32'h0001_0400;

  // global register fields
  localparam int REG_VERSION_MAJOR_SHIFT             = 16;
  localparam int REG_VERSION_MAJOR_BITS              = 16;
  localparam int REG_VERSION_MINOR_SHIFT             = 8;
  localparam int REG_VERSION_MINOR_BITS              = 8;
  localparam int REG_VERSION_HISTOGRAM_BIT           = 0;

  localparam int REG_CONTROL_CORE_RESET_BIT          = 0;
  localparam int REG_CONTROL_MEMORY_RESET_BIT        = 1;
  localparam int REG_CONTROL_STATISTICS_CLEAR_BIT    = 2;

  localparam int REG_STATUS_LINK_UP_SHIFT            = 0;
  localparam int REG_STATUS_RUNNING_SHIFT            = 4;
  localparam int REG_STATUS_DONE_SHIFT               = 8;
  localparam int REG_STATUS_ERROR_STOP_SHIFT         = 12;
  localparam int REG_STATUS_TABLE_READY_SHIFT        = 16;
  localparam int REG_STATUS_MEMORY_READY_BIT         = 20;
  localparam int REG_STATUS_LOG_FROZEN_BIT           = 21;

  localparam int REG_LOG_COUNT_BITS                  = 22;
  localparam int REG_LOG_RING_SIZE_BITS              = 5;
  localparam int REG_LOG_RING_SIZE_MIN               = 10;
  localparam int REG_LOG_RING_SIZE_MAX               = 21;

  localparam int REG_LOG_CONTROL_ENABLE_BIT          = 0;
  localparam int REG_LOG_CONTROL_ARM_BIT             = 1;
  localparam int REG_LOG_CONTROL_CLEAR_BIT           = 2;
  localparam int REG_LOG_CONTROL_HOST_TRIGGER_BIT    = 3;
  localparam int REG_LOG_CONTROL_KEEP_BIT            = 4;
  localparam int REG_LOG_CONTROL_JOINT_CLEAR_BIT     = 5;

  localparam int REG_LOG_POST_COUNT_BITS             = 21;

  localparam int REG_MEM_STATUS_READY_BIT            = 0;
  localparam int REG_MEM_STATUS_CALIBRATION_FAILED_BIT = 1;
  localparam int REG_MEM_STATUS_LATENCY_SHIFT        = 8;
  localparam int REG_MEM_STATUS_LATENCY_BITS         = 5;
  localparam int REG_MEM_BYTES_CLIENTS               = 6;

  localparam int REG_FLASH_CONTROL_SELECT_BIT        = 0;
  localparam int REG_FLASH_CONTROL_START_BIT         = 1;
  localparam int REG_FLASH_CONTROL_CAPTURE_BIT       = 2;
  localparam int REG_FLASH_CONTROL_COUNT_SHIFT       = 16;
  localparam int REG_FLASH_CONTROL_COUNT_BITS        = 8;
  localparam int REG_FLASH_DATA_BITS                 = 8;
  localparam int REG_FLASH_STATUS_BUSY_BIT           = 0;
  localparam int REG_FLASH_STATUS_REFUSED_BIT        = 1;
  localparam int REG_FLASH_STATUS_TRANSMIT_SHIFT     = 4;
  localparam int REG_FLASH_STATUS_RECEIVE_SHIFT      = 16;
  localparam int REG_FLASH_STATUS_COUNT_BITS         = 9;

  localparam int REG_BOOT_GOLDEN_BIT                 = 0;
  localparam int REG_BOOT_POINTER_UNLOCK_BIT         = 1;

  // flash commands and layout, byte addresses
  localparam logic [7:0]  FLASH_PAGE_PROGRAM      = 8'h02;
  localparam logic [7:0]  FLASH_READ              = 8'h03;
  localparam logic [7:0]  FLASH_WRITE_DISABLE     = 8'h04;
  localparam logic [7:0]  FLASH_READ_STATUS       = 8'h05;
  localparam logic [7:0]  FLASH_WRITE_ENABLE      = 8'h06;
  localparam logic [7:0]  FLASH_SECTOR_ERASE      = 8'h20;
  localparam logic [7:0]  FLASH_READ_ID           = 8'h9F;
  localparam logic [7:0]  FLASH_RELEASE_POWER_DOWN = 8'hAB;
  localparam logic [7:0]  FLASH_BLOCK_ERASE       = 8'hD8;
  localparam logic [23:0] FLASH_POINTER_BASE      = 24'h00_0000;
  localparam logic [23:0] FLASH_UPDATE_BASE       = 24'h50_0000;
  localparam logic [23:0] FLASH_UPDATE_LAST       = 24'h8F_FFFF;

  localparam logic [15:0] PORT_BASE   = 16'h1000;
  localparam logic [15:0] PORT_STRIDE = 16'h1000;

  localparam logic [11:0] PORT_CONTROL           = 12'h000;
  localparam logic [11:0] PORT_STATUS            = 12'h004;
  localparam logic [11:0] PORT_SCRIPT_BASE       = 12'h008;
  localparam logic [11:0] PORT_OUTSTANDING_LIMIT = 12'h00C;
  localparam logic [11:0] PORT_TIMEOUT           = 12'h010;
  localparam logic [11:0] PORT_QUARANTINE        = 12'h014;
  localparam logic [11:0] PORT_SAMPLE_SHIFT      = 12'h018;
  localparam logic [11:0] PORT_TRIGGER_MASK      = 12'h01C;
  localparam logic [11:0] PORT_EPOCH             = 12'h020;
  localparam logic [11:0] PORT_ISSUED            = 12'h024;
  localparam logic [11:0] PORT_COMPLETED         = 12'h028;
  localparam logic [11:0] PORT_OUTSTANDING       = 12'h02C;
  localparam logic [11:0] PORT_CRC_ERRORS        = 12'h030;
  localparam logic [11:0] PORT_RETRAINS          = 12'h034;
  localparam logic [11:0] PORT_LOG_DROPPED       = 12'h038;
  localparam logic [11:0] PORT_FRAMES            = 12'h03C;
  localparam logic [11:0] PORT_SCRIPT_POINTER    = 12'h040;
  localparam logic [11:0] PORT_HISTOGRAM_CONTROL = 12'h044;
  localparam logic [11:0] PORT_HISTOGRAM_OFFSET  = 12'h048;
  localparam logic [11:0] PORT_ERROR_COUNT       = 12'h100;
  localparam logic [11:0] PORT_STATISTICS_LOST   = 12'h140;
  localparam logic [11:0] PORT_LATENCY           = 12'h400;
  localparam logic [11:0] PORT_HISTOGRAM         = 12'h800;

  localparam int LATENCY_MIN     = 0;
  localparam int LATENCY_MAX     = 1;
  localparam int LATENCY_SUM_LOW = 2;
  localparam int LATENCY_SUM_HIGH = 3;
  localparam int LATENCY_COUNT   = 4;
  localparam int LATENCY_SUM_HIGH_BITS = 16;

  // port register fields
  localparam int PORT_CONTROL_ENABLE_BIT             = 0;
  localparam int PORT_CONTROL_START_BIT              = 1;
  localparam int PORT_CONTROL_STOP_BIT               = 2;
  localparam int PORT_CONTROL_RETRAIN_BIT            = 3;
  localparam int PORT_CONTROL_TRACE_BIT              = 4;

  localparam int PORT_STATUS_LINK_UP_BIT             = 0;
  localparam int PORT_STATUS_RUNNING_BIT             = 1;
  localparam int PORT_STATUS_DONE_BIT                = 2;
  localparam int PORT_STATUS_ERROR_STOP_BIT          = 3;
  localparam int PORT_STATUS_TABLE_READY_BIT         = 4;
  localparam int PORT_STATUS_TRAINING_STATE_SHIFT    = 5;
  localparam int PORT_STATUS_TRAINING_STATE_BITS     = 3;
  localparam int PORT_STATUS_STOP_REASON_SHIFT       = 8;
  localparam int PORT_STATUS_STOP_REASON_BITS        = 4;

  localparam int PORT_HISTOGRAM_CONTROL_ENABLE_BIT          = 0;
  localparam int PORT_HISTOGRAM_CONTROL_CLEAR_ON_READ_BIT   = 1;
  localparam int PORT_HISTOGRAM_CONTROL_MATCH_DIRECTION_BIT = 2;
  localparam int PORT_HISTOGRAM_CONTROL_MATCH_ID_BIT        = 3;
  localparam int PORT_HISTOGRAM_CONTROL_DIRECTION_BIT       = 4;
  localparam int PORT_HISTOGRAM_CONTROL_ID_SHIFT            = 8;
  localparam int PORT_HISTOGRAM_CONTROL_WIDTH_SHIFT         = 16;
  localparam int PORT_HISTOGRAM_CONTROL_CLEAR_BIT           = 31;

  localparam int PORT_ERROR_COUNT_CLASSES = 16;
  localparam int PORT_LATENCY_SET_BYTES   = 32;
  localparam int PORT_HISTOGRAM_BINS      = 512;

  // PORT_HISTOGRAM_CONTROL without its self-clearing bit 31
  typedef struct packed {
    logic [3:0] width;
    id_t        id;
    op_t        direction;
    logic       match_id;
    logic       match_direction;
    logic       clear_on_read;
    logic       enable;
  } histogram_control_t;

  localparam histogram_control_t HISTOGRAM_CONTROL_RESET = '{
    width: 4'd2, id: '0, direction: OP_READ, match_id: 1'b0, match_direction: 1'b0, clear_on_read: 1'b0,
    enable: 1'b1
  };

  /* verilator lint_on UNUSEDPARAM */

endpackage
