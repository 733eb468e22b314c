#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl" / "ctrl"

# check, bench, file, original text (must occur exactly once), replacement
FAULTS = [
    ("header refused NOT_READY", "step", "step_control.sv",
     "if (committed != 5'b11111) begin", "if (1'b0) begin"),
    ("load and commit", "step", "region_commit.sv",
     "end else if (~crc != expected_crc) begin", "end else if (crc != expected_crc) begin"),
    ("commit order", "step", "step_control.sv",
     "load_region == REGION_STATIC && !(committed[0] && committed[2])",
     "load_region == REGION_STATIC && !(committed[0])"),
    ("commit bad crc", "step", "region_commit.sv",
     "end else if (~crc != expected_crc) begin", "end else if (1'b0) begin"),
    ("load data written in order", "step", "step_control.sv",
     "ring_go_word <= MESSAGE + 9'd4;", "ring_go_word <= MESSAGE + 9'd5;"),
    ("topology with 17 far partners refused", "step", "region_commit.sv",
     "if (far_length > 5'd16 || codes_bad || far_beyond) begin",
     "if (far_length > 5'd17 || codes_bad || far_beyond) begin"),
    ("topology with a class code of 3 refused", "step", "region_commit.sv",
     "codes_bad <= 1'b1;", "codes_bad <= 1'b0;"),
    ("topology with a far entry of class 0 refused", "step", "region_commit.sv",
     "if (far_bad || read_data[16:15] == 2'd0 || read_data[16:15] == 2'd3) begin", "if (far_bad) begin"),
    ("load range and region checks", "step", "step_control.sv",
     "REGION_SETUP:     region_size = 20'd8;", "REGION_SETUP:     region_size = 20'd16;"),
    ("setup checked at its commit", "step", "region_commit.sv",
     "setup_bad <= rc2_too_large || rc2_above_table || table_exp_bad || force_shift_bad || new_atoms > 16'd32768;",
     "setup_bad <= table_exp_bad || force_shift_bad || new_atoms > 16'd32768;"),
    ("setup or far data undoes the static commit", "step", "step_control.sv",
     "if (load_region == REGION_SETUP || load_region == REGION_FAR)", "if (1'b0)"),
    ("type-pair table copied to the core", "step", "region_commit.sv",
     "{table_select, table_address, 32'd0, entry[1], entry[0]}",
     "{table_select, table_address, 32'd0, entry[0], entry[1]}"),
    ("function tables copied to the core", "step", "region_commit.sv",
     "table_address = item[10] ? item[9:0] : {1'b0, item[8:0]};", "table_address = item[9:0];"),
    ("setup registers show the committed values", "step", "region_commit.sv",
     "filter_rc2 <= new_rc2[48:30] + 19'(new_rc2[29:0] != 0);", "filter_rc2 <= new_rc2[48:30];"),
    ("header refused BAD_GRID", "step", "step_control.sv",
     "|| word3[31:24] < 8'd3 || word3[31:24] > 8'd8;", "|| word3[31:24] < 8'd3 || word3[31:24] > 8'd9;"),
    ("header refused BAD_GEOMETRY", "step", "step_control.sv",
     "(product[53:28] != 0 || (product[27] && product[26:0] != 0))",
     "(product[53:29] != 0 || (product[28] && product[27:0] != 0))"),
    ("header refused BAD_RECORDS", "step", "step_control.sv",
     "records_bad <= word2[31:16] == 0 || word2[31:16] > 16'd32768;", "records_bad <= word2[31:16] == 0;"),
    ("header refused CELL_OVERFULL", "step", "step_control.sv",
     "if (pass_byte > 8'd64) begin", "if (pass_byte > 8'd65) begin"),
    ("header refused CELL_OUTSIDE", "step", "step_control.sv",
     "end else if (pass_cell >= cell_total && pass_byte != 0) begin",
     "end else if (pass_cell > cell_total && pass_byte != 0) begin"),
    ("header refused COUNT_MISMATCH", "step", "step_control.sv",
     "reply_payload[0] <= {ST_COUNT_MISMATCH, 8'd0, 6'd0, cell_total};",
     "reply_payload[0] <= {ST_COUNT_MISMATCH, 8'd0, 16'd0};"),
    ("header accepted", "step", "step_control.sv",
     "reply_payload[0] <= {ST_ACCEPTED, 24'd0};\n            stage <= P_RELEASE;",
     "reply_payload[0] <= {ST_BUSY, 24'd0};\n            stage <= P_RELEASE;"),
    ("FIRST_MISSING names the lowest missing frame", "step", "step_control.sv",
     "missing_first <= missing_first + 16'(FRAME_RECORDS);", "missing_first <= missing_first + 16'd120;"),
    ("step done with every force frame", "step", "force_sender.sv",
     "count_scan == scan_size;", "count_scan == scan_size + 7'd1;"),
    ("done status fields", "step", "step_control.sv",
     "reply_word = reply_progress ? {first_missing, frames_written} : 32'd0;",
     "reply_word = reply_progress ? {frames_written, first_missing} : 32'd0;"),
    ("positions written to sdram by index", "step", "step_control.sv",
     "ring_go_records <= 1'b1;", "ring_go_records <= 1'b0;"),
    ("cell table written from the header", "step", "step_control.sv",
     "assign cell_table_first = pass_sum[14:0];", "assign cell_table_first = pass_sum[14:0] + 15'd1;"),
    ("duplicate frame counted", "step", "step_control.sv",
     "else if (position_seen)", "else if (1'b0)"),
    ("stale frame counted", "step", "step_control.sv",
     "                else\n                  bump_stale <= 1'b1;",
     "                else\n                  bump_busy <= 1'b1;"),
    ("malformed message counted", "step", "step_control.sv",
     "message_good <= message_version == 8'd1 && shape_ok && length == expected_length;",
     "message_good <= message_version == 8'd1 && shape_ok;"),
    ("flags of the step reported", "step", "step_control.sv",
     "{1'b0, cell_mismatch, 2'b00, out_sat, 1'b0}", "{1'b0, 1'b0, 2'b00, out_sat, 1'b0}"),
    ("IDLE: QUERY answered NOT_RUNNING", "step", "step_control.sv",
     "reply_payload[0] <= {ST_NOT_RUNNING, 24'd0};", "reply_payload[0] <= {ST_PROGRESS, 24'd0};"),
    ("IDLE: ABORT answered ABORTED", "step", "step_control.sv",
     "                  default: begin\n                    reply_pending <= 1'b1;\n"
     "                    reply_payload[0] <= {ST_ABORTED, 24'd0};",
     "                  default: begin\n                    reply_pending <= 1'b1;\n"
     "                    reply_payload[0] <= {ST_NOT_RUNNING, 24'd0};"),
    ("IDLE: LOAD_DATA written", "step", "step_control.sv",
     "            committed[load_region[2:0]] <= 1'b0;\n            if (load_region == REGION_SETUP",
     "            if (load_region == REGION_SETUP"),
    ("IDLE: REG_WRITE written", "step", "step_control.sv",
     "if (request_write && !local_writable)", "if (request_write)"),
    ("IDLE: REG_READ answered", "step", "step_control.sv",
     "reply_payload[1] <= answer_data[31:0]\n", "reply_payload[1] <= (answer_data[31:0] ^ 32'd1)\n"),
    ("IDLE: FLASH_CHECK forwarded", "step", "step_control.sv",
     "reply_payload[0] <= {answer_data[31:24], 24'd0};", "reply_payload[0] <= {answer_data[23:16], 24'd0};"),
    ("register access to the command space refused", "step", "step_control.sv",
     "if (request_address >= COMMAND_SPACE) begin", "if (1'b0) begin"),
    ("register access to a read-only register", "step", "step_control.sv",
     "reply_payload[0][25:24] <= REG_READ_ONLY;", "reply_payload[0][25:24] <= REG_OK;"),
    ("STATUS merges the engine state", "step", "step_control.sv",
     "engine_status : 32'd0", "32'd0 : 32'd0"),
    ("RUN: own header answered ACCEPTED again", "step", "step_control.sv",
     "if (own_label) begin\n                      reply_pending <= 1'b1;\n"
     "                      reply_payload[0] <= {ST_ACCEPTED, 24'd0};",
     "if (own_label) begin\n                      reply_pending <= 1'b1;\n"
     "                      reply_payload[0] <= {ST_NOT_RUNNING, 24'd0};"),
    ("RUN: own QUERY answered PROGRESS", "step", "step_control.sv",
     "reply_payload[0] <= {ST_PROGRESS, 24'd0};", "reply_payload[0] <= {ST_NOT_RUNNING, 24'd0};"),
    ("RUN: LOAD_DATA answered BUSY", "step", "step_control.sv",
     "if (engine != ENGINE_IDLE)\n                  reply_pending <= 1'b1;\n                else if (message_type == MSG_LOAD_DATA)",
     "if (1'b0)\n                  reply_pending <= 1'b1;\n                else if (message_type == MSG_LOAD_DATA)"),
    ("RUN: REG_WRITE refused BUSY", "step", "step_control.sv",
     "end else if (request_write && engine != ENGINE_IDLE) begin",
     "end else if (request_write && engine == ENGINE_DOWN) begin"),
    ("RUN: FLASH_BEGIN answered BUSY", "step", "step_control.sv",
     "if (engine != ENGINE_IDLE && engine != ENGINE_UPDATE) begin", "if (1'b0) begin"),
    ("ABORT: step messages counted RX_BUSY", "step", "step_control.sv",
     "if (engine == ENGINE_ABORT)\n                  bump_busy <= 1'b1;\n                else begin",
     "if (engine == ENGINE_ABORT)\n                  bump_stale <= 1'b1;\n                else begin"),
    ("ABORT: no answer before the engine is idle", "step", "step_control.sv",
     "&& !streamer_busy && !sender_busy && !core_held;", "&& !sender_busy && !core_held;"),
    ("abort answered ABORTED once idle", "step", "step_control.sv",
     "if (abort_answer) begin", "if (1'b0) begin"),
    ("abort in RUN stops the core", "step", "step_control.sv",
     "core_phase <= CORE_ABORT_OFFER;", "core_phase <= CORE_NONE;"),
    ("abort reason recorded", "step", "step_control.sv",
     "reason_set[ABORT_HOST] <= 1'b1;", "reason_set[ABORT_HOST] <= 1'b0;"),
    ("UPDATE: FLASH_BEGIN forwarded and opens the update", "step", "step_control.sv",
     "if (answer_data[32] && engine == ENGINE_IDLE)", "if (1'b0)"),
    ("UPDATE: STEP_HEADER answered BUSY", "step", "step_control.sv",
     "reply_payload[0] <= {ST_BUSY, 24'd0};", "reply_payload[0] <= {ST_NOT_READY, 24'd0};"),
    ("UPDATE: FLASH_DATA forwarded with its data", "step", "step_control.sv",
     "ring_go_word <= MESSAGE + 9'd3;\n                  ring_go_count <= 9'd256;",
     "ring_go_word <= MESSAGE + 9'd4;\n                  ring_go_count <= 9'd256;"),
    ("UPDATE: ABORT closes the update", "step", "step_control.sv",
     "request_address <= COMMAND_FLASH_CLOSE;", "request_address <= COMMAND_FLASH_FIRST;"),
    # counterexamples of the protocol model
    ("arrival bit set only after the write completes", "step", "step_control.sv",
     "else if (stage == P_STORE_END && message_type == MSG_POSITIONS && !slot_lost) begin",
     "else if (stage == P_STORE && message_type == MSG_POSITIONS && !slot_lost) begin"),
    ("abort waits for the write queue", "step", "step_control.sv",
     "        P_STORE: begin\n          if (store_request_valid",
     "        P_STORE: begin\n          if (engine == ENGINE_ABORT)\n            stage <= P_IDLE;\n"
     "          if (store_request_valid"),
    ("abort waits for the write queue", "step", "step_control.sv",
     "assign store_write_valid = stage == P_STORE && ring_valid;",
     "assign store_write_valid = stage == P_STORE && ring_valid && engine != ENGINE_ABORT;"),
    ("arrival map cleared by the abort", "step", "step_control.sv",
     "    if (pass_step)\n      arrival_write = 1'b1;", "    if (1'b0)\n      arrival_write = 1'b1;"),
    ("force frames take their label when queued", "step", "step_control.sv",
     "assign header_label = owner_reply ? reply_label : live_label;",
     "assign header_label = owner_reply ? reply_label : message_label;"),
    ("header that starts an abort is not kept", "step", "step_control.sv",
     "reason_set[ABORT_NEW_ATTEMPT] <= 1'b1;",
     "reason_set[ABORT_NEW_ATTEMPT] <= 1'b1;\n                      reply_pending <= 1'b1;"),
    ("DOWN: nothing received", "step", "step_control.sv",
     "else if (engine == ENGINE_DOWN)\n            stage <= P_RELEASE;", "else if (1'b0)\n            stage <= P_RELEASE;"),
    ("link loss aborts the step", "step", "step_control.sv",
     "reason_set[ABORT_LINK_LOST] <= !link_up;", "reason_set[ABORT_LINK_LOST] <= 1'b0;"),
    ("link loss keeps the loaded regions", "step", "step_control.sv",
     "            engine <= link_up ? ENGINE_IDLE : ENGINE_DOWN;",
     "            engine <= link_up ? ENGINE_IDLE : ENGINE_DOWN;\n            if (!link_up)\n"
     "              committed <= '0;"),
    ("link back, steps run again", "step", "step_control.sv",
     "engine <= update_open ? ENGINE_UPDATE : ENGINE_IDLE;", "engine <= update_open ? ENGINE_DOWN : ENGINE_DOWN;"),
    ("rx reset reported", "step", "step_control.sv",
     "reset_domain <= read_held ? DOMAIN_RX :", "reset_domain <= read_held ? DOMAIN_TX :"),
    ("tx reset reported", "step", "step_control.sv",
     "tx_held ? DOMAIN_TX : DOMAIN_CORE;", "tx_held ? DOMAIN_RX : DOMAIN_CORE;"),
    ("core reset reported", "step", "step_control.sv",
     "tx_held ? DOMAIN_TX : DOMAIN_CORE;", "tx_held ? DOMAIN_TX : DOMAIN_SDRAM;"),
    ("sdram reset reported", "step", "step_control.sv",
     "reset_domain == 0 ? DOMAIN_SDRAM : reset_domain", "reset_domain == 0 ? DOMAIN_CORE : reset_domain"),
    ("sdram reset clears the topology-valid bits", "step", "step_control.sv",
     "      committed <= '0;\n", "      committed <= 5'b00110;\n"),
    ("larger step", "step", "force_sender.sv",
     "assign first_part = {1'b0, info_count} < room ? info_count : room[6:0];",
     "assign first_part = info_count;"),
    ("no step started by a refused header", "step", "step_control.sv",
     "          else if (header_bad)\n", "          else if (1'b0)\n"),
    ("force frames go to the host of the attempt", "step", "step_control.sv",
     "{owner_reply ? reply_slot : live_slot, header_index[1:0] - 2'd1};",
     "{owner_reply ? reply_slot : abort_slot, header_index[1:0] - 2'd1};"),
    ("grid registers", "step", "step_control.sv",
     "7'h20: local_value = 32'(grid_x);", "7'h20: local_value = 32'(grid_x) + 32'd1;"),
    ("register access to an unknown address", "step", "step_control.sv",
     "reply_payload[0] <= {6'd0, answer_data[33:32], 8'd0, request_address};",
     "reply_payload[0] <= {6'd0, 2'd0, 8'd0, request_address};"),
    ("sdram request form", "step", "step_control.sv",
     "assign store_request_stream = 1'b1;", "assign store_request_stream = 1'b0;"),
    ("flash data pushed before its command", "step", "step_control.sv",
     "stage <= P_FLASH_PUSH;", "stage <= P_REQUEST;"),
    ("force frames carry the forces of the attempt", "step", "force_sender.sv",
     "record_word <= record_buffer[{sent_next[3:0], 2'd2 - part_next}];",
     "record_word <= record_buffer[{sent_next[3:0], part_next}];"),

    ("phy held in reset after mgmt reset", "mgmt", "mgmt.sv",
     "assign phy_reset = policy == Q_RESET;", "assign phy_reset = 1'b0;"),
    ("link status reason while the policy runs", "mgmt", "mgmt.sv",
     "    if (!polled)\n      reason = 4'd1;", "    if (1'b0)\n      reason = 4'd1;"),
    ("gigabit link reported", "mgmt", "mgmt.sv",
     "link_gigabit <= reason == 0;", "link_gigabit <= reason == 4'd1;"),
    ("policy advertises 1000BASE-T full duplex only", "mgmt", "mgmt.sv",
     "step_value = (read_back | 16'h0200) & ~16'h0100;", "step_value = read_back | 16'h0200;"),
    ("policy turns downshift off", "mgmt", "mgmt.sv",
     "step_value = read_back & ~DOWNSHIFT_MASK;", "step_value = read_back;"),
    ("policy restarts auto-negotiation", "mgmt", "mgmt.sv",
     "step_value = read_back | 16'h1200;", "step_value = read_back | 16'h1000;"),
    ("mdio frames well formed", "mgmt", "mdio_master.sv",
     "mdio_drive <= !(reading && bit_index >= 7'd46);", "mdio_drive <= !(reading && bit_index >= 7'd47);"),
    ("100 Mb/s port without negotiation gives reason 6", "mgmt", "mgmt.sv",
     "    else if (!common_1000_full)\n      reason = 4'd6;", "    else if (!common_1000_full)\n      reason = 4'd4;"),
    ("100 Mb/s partner gives reason 4 under the policy", "mgmt", "mgmt.sv",
     "      else if (!partner_full)\n        reason = 4'd4;", "      else if (!partner_full)\n        reason = 4'd3;"),
    ("100 Mb/s link after a host MDIO write gives reason 6", "mgmt", "mgmt.sv",
     "full_duplex = status_4[8] && status_5[8];", "full_duplex = 1'b0;"),
    ("no partner gives reason 2", "mgmt", "mgmt.sv",
     "reason = status_5 == 0 ? 4'd2 : 4'd3;", "reason = 4'd3;"),
    ("gigabit link without RXC gives reason 7", "mgmt", "mgmt.sv",
     "else if (!rx_clock_present)", "else if (1'b0)"),
    ("HOLD_RESET starts one phy reset", "mgmt", "mgmt.sv",
     "if (phy_reset_requested && policy != Q_DELAY && policy != Q_RESET && policy != Q_WAIT && !mdio_busy) begin",
     "if (1'b0) begin"),
    ("HOLD_RESET starts one phy reset", "mgmt", "mgmt.sv",
     "            phy_reset_requested <= 1'b0;\n            policy <= Q_READ;", "            policy <= Q_READ;"),
    ("HOLD_RESET starts one phy reset", "mgmt", "mgmt.sv",
     "          if (policy_timer >= $bits(policy_timer)'(SOFT_RESET_DELAY) && !mdio_busy) begin",
     "          if (1'b1) begin"),
    ("PHY_CONTROL and PHY_DOWNSHIFT fixed fields", "mgmt", "mgmt.sv",
     "      7'h71: read_value = {DOWNSHIFT_MASK, 11'd0, DOWNSHIFT_REGISTER};",
     "      7'h71: begin\n        read_value = {DOWNSHIFT_MASK, 11'd0, DOWNSHIFT_REGISTER};\n        writable = 1'b1;\n      end"),
    ("host mdio write", "mgmt", "mgmt.sv",
     "mdio_write = mdio_command[16];", "mdio_write = 1'b0;"),
    ("host mdio read", "mgmt", "mgmt.sv",
     "mdio_status <= {host_tag, 8'd0, mdio_read_data};", "mdio_status <= {host_tag, 8'd0, 16'd0};"),
    ("same tag starts no access", "mgmt", "mgmt.sv",
     "if (request_value[31:24] != mdio_command[31:24])", "if (1'b1)"),
    ("identification registers", "mgmt", "mgmt.sv",
     "7'h01: read_value = 32'h0001_0000;", "7'h01: read_value = 32'h0001_0001;"),
    ("network reset values", "mgmt", "mgmt.sv",
     "mac_low <= 32'h4400_0001;", "mac_low <= 32'h4400_0002;"),
    ("unknown address refused", "mgmt", "mgmt.sv",
     "default: read_code = REG_BAD_ADDRESS;", "default: read_code = REG_OK;"),
    ("read-only register refused", "mgmt", "mgmt.sv",
     "if (request_write && read_code == REG_OK && !writable)", "if (1'b0)"),
    ("reserved bits read as zero", "mgmt", "mgmt.sv",
     "7'h40: return 32'h0000_FFFF;", "7'h40: return 32'hFFFF_FFFF;"),
    ("address reaches the mac after the reply", "mgmt", "mgmt.sv",
     "if (address_timer == $bits(address_timer)'(ADDRESS_DELAY)) begin", "if (1'b1) begin"),
    ("receive counters count", "mgmt", "mgmt.sv",
     "assign increment = counts;", "assign increment = {counts[31:8], counts[15:8]};"),
    ("status shows the domain resets", "mgmt", "mgmt.sv",
     "7'h11: read_value = {20'd0, domain_resets,", "7'h11: read_value = {20'd0, 4'd0,"),
    ("soft reset pulses once", "mgmt", "mgmt.sv",
     "(request_value[3:0] & ~control) != 0) begin\n        soft_pending <= soft_pending | (request_value[3:0] & ~control);",
     "request_value[3:0] != 0) begin\n        soft_pending <= soft_pending | request_value[3:0];"),
    ("flash id read after configuration", "mgmt", "flash_engine.sv",
     "flash_id <= last_read;", "flash_id <= last_read ^ 24'd1;"),
    ("no update after configuration", "mgmt", "flash_engine.sv",
     "result <= FLASH_NO_UPDATE;", "result <= FLASH_OK;"),
    ("length out of range refused", "mgmt", "flash_engine.sv",
     "assign length_ok = argument[9:0] == 0 && above_sector && within_slot;",
     "assign length_ok = argument[9:0] == 0 && above_sector;"),
    ("update erases first", "mgmt", "flash_engine.sv",
     "page_address <= {erase_sector[4:0], 8'd0};", "page_address <= {erase_sector[4:0] ^ 5'd1, 8'd0};"),
    ("data refused while erasing", "mgmt", "flash_engine.sv",
     "code <= FLASH_ERASING;\n                else if (argument[9:0] != 0)",
     "code <= FLASH_OK;\n                else if (argument[9:0] != 0)"),
    ("repeated begin answered with NEXT", "mgmt", "flash_engine.sv",
     "answer_next <= update_next;", "answer_next <= update_next + 24'd1;"),
    ("data out of order refused", "mgmt", "flash_engine.sv",
     "(update_state == FIRST || argument[23:16] != 0)))\n                  code <= FLASH_ORDER;",
     "(update_state == FIRST || argument[23:16] != 0)))\n                  code <= FLASH_OK;"),
    ("body programmed in order", "mgmt", "flash_engine.sv",
     "next_blocks <= next_blocks + 12'd1;", "next_blocks <= next_blocks + 12'd2;"),
    ("repeated data is not programmed again", "mgmt", "flash_engine.sv",
     "else if (offset_at_next && (update_state", "else if ((offset_at_next || offset_below_next) && (update_state"),
    ("body read back checked", "mgmt", "flash_engine.sv",
     "end else if (~crc == expected_crc) begin", "end else if (1'b1) begin"),
    ("check of the wrong part refused", "mgmt", "flash_engine.sv",
     "else if ((command == COMMAND_FLASH_FIRST) != (update_state == FIRST)\n"
     "                         || (update_state == FIRST ? next_blocks != 12'd64 : !next_at_length))",
     "else if (1'b0)"),
    ("first sector programmed last", "mgmt", "flash_engine.sv",
     "next_blocks <= 12'd64;\n              state <= S_IDLE;", "next_blocks <= '0;\n              state <= S_IDLE;"),
    ("update completes", "mgmt", "flash_engine.sv",
     "code <= ~crc == expected_crc ? FLASH_DONE : FLASH_BAD_CRC;",
     "code <= ~crc == expected_crc ? FLASH_OK : FLASH_BAD_CRC;"),
    ("check after the update gives its result", "mgmt", "flash_engine.sv",
     "result <= ~crc == expected_crc ? FLASH_DONE : FLASH_BAD_CRC;", "result <= FLASH_NO_UPDATE;"),
    ("closed update leaves no image", "mgmt", "flash_engine.sv",
     "COMMAND_FLASH_CLOSE:\n                update_state <= CLOSED;",
     "COMMAND_FLASH_CLOSE:\n                update_state <= update_state;"),
    ("golden image never addressed", "mgmt", "flash_engine.sv",
     "assign slot_address = {3'b000, page_address, 8'd0};", "assign slot_address = {3'b100, page_address[12:0], 8'd0};"),
    ("no command while the flash is busy", "mgmt", "flash_engine.sv",
     "            if (last_read[0]) begin", "            if (1'b0) begin"),

    ("setup shift fields signed", "step", "step_control.sv",
     "7'h29: local_value = 32'($signed(table_exp));", "7'h29: local_value = 32'(table_exp);"),
    ("setup shift fields outside the model refused", "step", "region_commit.sv",
     "&& read_data != 32'd1024;", "&& 1'b0;"),
    ("topology with a far list beyond the far words refused", "step", "region_commit.sv",
     "far_room[4:0] < far_length));", "far_room[4:0] < far_length - 5'd1));"),
    ("core reset clears the table commits", "step", "step_control.sv",
     "        committed[REGION_TYPE_PAIR[2:0]] <= 1'b0;\n        committed[REGION_TABLE[2:0]] <= 1'b0;\n", ""),
    ("core reset during the table copy leaves it uncommitted", "step", "step_control.sv",
     "if (commit_code == LOAD_OK && !copy_cut)", "if (commit_code == LOAD_OK)"),
    ("force reads fit the reader's buffer", "step", "force_sender.sv",
     "&& requested - sent_records <= 7'd8;", "&& requested - sent_records <= 7'd9;"),
    ("unknown address refused", "mgmt", "mgmt.sv",
     "    if (request_address[15:7] != 0) begin\n      read_code = REG_BAD_ADDRESS;",
     "    if (1'b0) begin\n      read_code = REG_BAD_ADDRESS;"),
    ("read in the first cycle after reset", "mgmt", "mgmt.sv",
     "      filling <= 1'b1;", "      filling <= 1'b0;"),
    ("counter write wins over the increment of its cycle", "mgmt", "mgmt.sv",
     "lane_done <= lane_done | counter_cleared | (serve", "lane_done <= lane_done | (serve"),
    ("counters take an increment every cycle from reset", "mgmt", "mgmt.sv",
     "assign counts_ready = counts_valid && lane_open == 0;", "assign counts_ready = counts_valid;"),
    ("setup checked at its commit", "step", "region_commit.sv",
     "limit_upper <= limit_upper || rc2_bit;", "limit_upper <= limit_upper;"),
    ("setup shift fields outside the model refused", "step", "region_commit.sv",
     "limit_at <= rc2_bit;", "limit_at <= 1'b0;"),
    ("setup checked at its commit", "step", "region_commit.sv",
     "limit_upper || (limit_at && limit_lower);", "limit_upper || limit_at;"),
    ("poll period from POLL_CYCLES", "mgmt", "mgmt.sv",
     "logic [$clog2(POLICY_CYCLES + 1)-1:0] policy_timer;", "logic [$clog2(PHY_START_CYCLES + 1)-1:0] policy_timer;"),
    ("counter write wins over the increment of its cycle", "counters", "event_counters.sv",
     "  assign waiting = pending & ~written;", "  assign waiting = pending;"),
    ("counter write wins over the increment of its cycle", "counters", "event_counters.sv",
     "    pending <= ((waiting & ~taken) | bump | missed) & ~written;",
     "    pending <= (waiting & ~taken) | bump | missed;"),
    ("counters count their bumps", "counters", "event_counters.sv",
     "  assign missed = serving && (host_write || host_read) ? 8'd1 << serve : 8'd0;",
     "  assign missed = serving && host_write ? 8'd1 << serve : 8'd0;"),
    ("header refused CELL_OUTSIDE", "step", "step_control.sv",
     "cell_total <= 10'(word2[11:8]);", "cell_total <= 10'(word2[3:0]);"),
    ("header refused CELL_OUTSIDE", "step", "step_control.sv",
     "{22'd0, cell_total, geometry_index[0] ? grid_field[2] : grid_field[1]};",
     "{22'd0, cell_total, geometry_index[0] ? grid_field[2] : grid_field[2]};"),
    ("header accepted", "step", "step_control.sv",
     "pass_over <= pass_next_sum > 17'(header_records);",
     "pass_over <= pass_next_sum >= 17'(header_records);"),
    ("cell table written from the header", "step", "step_control.sv",
     "ring_valid && !(pass_step && pass_cell == 10'd511);", "ring_valid;"),
    ("topology with a far list beyond the far words refused", "step", "region_commit.sv",
     "(far_room[20] || (far_room[19:5] == 0", "((far_room[19:5] == 0"),
    ("data out of order refused", "mgmt", "flash_engine.sv",
     "assign next_below_length = next_difference[12];", "assign next_below_length = 1'b1;"),
    ("update completes", "mgmt", "flash_engine.sv",
     "      crc <= 32'hFFFF_FFFF;", "      crc <= 32'hFFFF_FFFE;"),
    ("header refused COUNT_MISMATCH", "step", "step_control.sv",
     "          else if (pass_over)\n", "          else if (1'b0)\n"),
    ("header after a core reset in its checks accepted", "step", "step_control.sv",
     "      if (stage != P_GEOMETRY) begin\n        multiply_busy <= 1'b0;\n        multiply_settled <= 1'b0;\n      end\n", ""),
    ("header refused NOT_READY after a core reset in its checks", "step", "step_control.sv",
     "          if (committed != 5'b11111)\n            reply_payload[0] <= {ST_NOT_READY, 24'd0};\n          else if (header_bad)",
     "          if (1'b0)\n            reply_payload[0] <= {ST_NOT_READY, 24'd0};\n          else if (header_bad)"),
    ("flash id read after a reset during an erase", "mgmt", "flash_engine.sv",
     "      state <= S_POLL;\n      identified <= 1'b0;", "      state <= S_IDENT;\n      identified <= 1'b0;"),
    ("flash id read after a reset during an erase", "mgmt", "flash_engine.sv",
     "            end else if (purpose == FOR_IDENT)\n              state <= S_IDENT;", "            end else if (1'b0)\n              state <= S_IDENT;"),
    ("address reaches the mac after the reply", "mgmt", "mgmt.sv",
     "      if (address_valid && address_ready)\n        address_valid <= 1'b0;\n", ""),
]

BENCHES = {"step": "Vstep_control", "counters": "Vevent_counters", "mgmt": "Vmgmt"}


def run(command, **kwargs):
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, **kwargs)


def required_checks(build, bench):
    """check names of the bench, from a clean run"""
    result = run([str(build / "clean" / bench / BENCHES[bench])], timeout=300)
    names = re.findall(r"^ok   (.+) \(\d+\)$", result.stdout, re.M)
    if result.returncode != 0 or not names:
        sys.exit(f"clean {bench} bench does not pass:\n{result.stdout[-2000:]}")
    return set(names)


def build_bench(directory, rtl, bench):
    target = directory / bench / BENCHES[bench]
    result = run(["make", "-C", str(HERE), f"BUILD={directory}", f"RTL={rtl}", str(target)], timeout=900)
    return result.returncode == 0, result.stdout


def plant(index, fault, build):
    check, bench, name, original, replacement = fault
    directory = build / f"fault{index:03d}"
    shutil.rmtree(directory, ignore_errors=True)
    rtl = directory / "rtl"
    shutil.copytree(RTL, rtl)
    source = rtl / name
    text = source.read_text()
    if text.count(original) != 1:
        return index, False, set(), f"original text found {text.count(original)} times in {name}"
    source.write_text(text.replace(original, replacement))
    built, log = build_bench(directory, rtl, bench)
    if not built:
        return index, False, set(), "does not build:\n" + log[-1500:]
    try:
        result = run([str(directory / bench / BENCHES[bench])], timeout=300)
        output = result.stdout
    except subprocess.TimeoutExpired:
        return index, False, set(), "bench timed out"
    (directory / "run.txt").write_text(output)
    failed = set(re.findall(r"^FAIL (.+): (?:\d+ of \d+ failed|never evaluated)", output, re.M))
    shutil.rmtree(rtl)
    return index, check in failed, failed, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", type=int, nargs="*")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "ctrl" / "faults")
    args = parser.parse_args()
    build = args.build
    build.mkdir(parents=True, exist_ok=True)

    required = {}
    for bench in BENCHES:
        built, log = build_bench(build / "clean", RTL, bench)
        if not built:
            sys.exit(f"clean {bench} bench does not build:\n{log[-2000:]}")
        required[bench] = required_checks(build, bench)

    chosen = [(i, f) for i, f in enumerate(FAULTS) if args.only is None or i in args.only]
    bad = 0
    seen = {bench: set() for bench in BENCHES}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for index, caught, failed, note in pool.map(lambda item: plant(item[0], item[1], build), chosen):
            check, bench = FAULTS[index][0], FAULTS[index][1]
            seen[bench] |= failed
            verdict = "caught" if caught else "MISSED"
            bad += not caught
            print(f"{verdict:6} {index:3d} {check}" + (f" ({note})" if note else ""), flush=True)

    if args.only is None:
        for bench in BENCHES:
            for name in sorted(required[bench] - seen[bench]):
                print(f"NEVER FAILED {bench}: {name}")
                bad += 1
    print("faults: every plant caught and every check seen failing" if not bad else f"faults: {bad} problems")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
