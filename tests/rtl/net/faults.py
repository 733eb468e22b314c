#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# check, file, original text (must occur exactly once), replacement
FAULTS = [
    ("rx good frames intact", "rx_frame_buffer.sv",
     "32'(payload_data) << {~byte_index[1:0], 3'b000}", "32'(payload_data) << {byte_index[1:0], 3'b000}"),
    ("rx drop bad fcs", "eth_rx.sv",
     "end_fcs <= crc != CRC_RESIDUE;", "end_fcs <= 1'b0;"),
    ("rx drop bad ipv4 checksum", "eth_rx.sv",
     "end_ip_header <= header_bad || ip_sum != 17'h0ffff;", "end_ip_header <= header_bad;"),
    ("rx drop ipv4 options", "eth_rx.sv",
     "at[14] && data != 8'h45", "at[14] && data[7:4] != 4'h4"),
    ("rx drop bad udp checksum", "eth_rx.sv",
     "end_udp_checksum <= !udp_checksum_zero && udp_sum != 17'h0ffff;", "end_udp_checksum <= 1'b0;"),
    ("rx drop wrong mac", "eth_rx.sv",
     "end_address <= !mac_ours && !mac_broadcast;", "end_address <= 1'b0;"),
    ("rx drop wrong port", "eth_rx.sv",
     "port_ours <= port_ours && data == local_port[7:0];", "port_ours <= port_ours;"),
    ("rx drop wrong ip", "eth_rx.sv",
     "ip_ours <= ip_ours && data == ip_byte;", "ip_ours <= ip_ours;"),
    ("rx drop wrong protocol", "eth_rx.sv",
     "is_udp <= data == 8'd17;", "is_udp <= 1'b1;"),
    ("rx drop other ethertype", "eth_rx.sv",
     "end_other <= !is_ipv4;", "end_other <= 1'b0;"),
    ("rx drop runt", "eth_rx.sv",
     "if (at[63])", "if (at[62])"),
    ("rx drop oversize", "eth_rx.sv",
     "if (position == MAX_FRAME)", "if (position == MAX_FRAME + 1)"),
    ("rx drop fragment", "eth_rx.sv",
     "at[20] && data[5:0] != 0", "at[20] && data[4:0] != 0"),
    ("rx drop inconsistent length", "eth_rx.sv",
     "length_ok <= {1'b0, udp_length} + 17'd20 == {1'b0, ip_total} && udp_length[15:3] != 0;",
     "length_ok <= 1'b1;"),
    ("rx drop receive error", "eth_rx.sv",
     "        errored <= 1'b1;", "        errored <= 1'b0;"),
    ("rx drop arp for another address", "eth_rx.sv",
     "end_arp_bad <= header_bad || !ip_ours;", "end_arp_bad <= header_bad;"),
    ("rx sender kept", "eth_rx.sv",
     "      if (at[25])\n        sender_ip_window <= 1'b1;", "      if (at[26])\n        sender_ip_window <= 1'b1;"),
    ("rx back-to-back at line rate", "rx_frame_buffer.sv",
     "parameter int WORDS = 2048", "parameter int WORDS = 512"),
    ("rx buffer full", "rx_frame_buffer.sv",
     "space <= used <= (BITS + 1)'(WORDS - LARGEST) && !write_clear;", "space <= !write_clear;"),
    ("rx counters", "eth_rx.sv",
     "count_value <= counts[count_index] + 1'b1;", "count_value <= counts[count_index] + 2'd2;"),
    ("reset read alone", "eth_rx.sv",
     "end_busy <= !have_slot || slot_lost;", "end_busy <= !have_slot;"),
    ("arp reply", "eth_tx.sv",
     "64'h0001_0800_0604_0002", "64'h0001_0800_0604_0001"),
    ("arp reply pending", "eth_rx.sv",
     "end_arp_busy <= arp_busy;", "end_arp_busy <= 1'b0;"),
    ("arp reply between payload frames", "eth_tx.sv",
     "              arp_done <= 1'b1;", "              arp_done <= 1'b0;"),
    ("tx preamble", "eth_tx.sv",
     "index == 7 ? 8'hd5 : 8'h55", "index == 7 ? 8'hd4 : 8'h55"),
    ("tx fcs", "eth_tx.sv",
     "tx_data <= stage_fcs ? ~crc[7:0] : stage_data;", "tx_data <= stage_fcs ? crc[7:0] : stage_data;"),
    ("tx padding", "eth_tx.sv",
     "body_left <= length > 18 ? length : 11'd18;", "body_left <= length > 17 ? length : 11'd17;"),
    ("tx ethernet header", "eth_tx.sv",
     "{destination, local_mac, 16'h0800, 16'h4500", "{destination, local_mac, 16'h0801, 16'h4500"),
    ("tx ipv4 header", "eth_tx.sv",
     "              ident <= ident + 1'b1;", "              ident <= ident + 2'd2;"),
    ("tx ipv4 checksum", "eth_tx.sv",
     "19'(destination_ip[15:0]) + 19'h0c511;", "19'(destination_ip[15:0]) + 19'h0c512;"),
    ("tx udp header", "eth_tx.sv",
     "local_ip, destination_ip, local_port, destination_port,", "local_ip, destination_ip, destination_port, local_port,"),
    ("tx payload", "eth_tx.sv",
     "word <= {word[23:0], 8'd0};", "word <= {8'd0, word[31:8]};"),
    ("tx gap", "eth_tx.sv",
     "if (index == 10)", "if (index == 9)"),
    ("tx back-to-back at line rate", "eth_tx.sv",
     "if (index == 10)", "if (index == 11)"),
    ("tx length refused", "eth_tx.sv",
     "            length_error <= 1'b1;", "            length_error <= 1'b0;"),
    ("tx frame counter", "eth_tx.sv",
     "frames_sent <= frames_sent + 1'b1;", "frames_sent <= frames_sent + 2'd2;"),
    ("tx quiet after drops", "eth_rx.sv",
     "end_arp_bad <= header_bad || !ip_ours;", "end_arp_bad <= header_bad;"),
    ("bench settles", "eth_tx.sv",
     "assign start_payload = phase == IDLE && full[send_slot] && !start_arp;", "assign start_payload = 1'b0;"),
    ("reset rx alone", "rx_frame_buffer.sv",
     "assign read_clear = publish_destination_held || return_source_held;", "assign read_clear = 1'b0;"),
    ("reset read alone", "rx_frame_buffer.sv",
     "assign write_clear = publish_source_held || return_destination_held;", "assign write_clear = 1'b0;"),
    ("reset tx alone", "eth_tx.sv",
     "      full <= '0;\n", ""),
    ("xcheck", "eth_tx.sv",
     "      frames_sent <= '0;\n", ""),
    ("reset source alone", "eth_tx.sv",
     "      if (source_held)\n        taken <= '0;\n      else if (take) begin", "      if (take) begin"),
    ("address taken between frames", "eth_mac.sv",
     "assign rx_address_open = !receiving;", "assign rx_address_open = 1'b1;"),
    ("address taken between frames", "eth_mac.sv",
     "assign tx_address_open = !sending;", "assign tx_address_open = 1'b1;"),
]


def run(index, check, file, original, replacement, build):
    work = build / f"fault{index:02d}"
    shutil.rmtree(work, ignore_errors=True)
    rtl = work / "rtl"
    shutil.copytree(ROOT / "rtl" / "net", rtl)
    path = rtl / file
    text = path.read_text()
    if text.count(original) != 1:
        return f"fault text found {text.count(original)} times in {file}"
    path.write_text(text.replace(original, replacement))
    bench = work / "bench"
    # a planted fault may leave logic unused, so lint warnings do not stop the build
    result = subprocess.run(["make", "-C", str(HERE), f"RTL={rtl}", f"BENCH={bench}",
                             "WARNINGS=-Wall -Wno-fatal", "test"],
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    if not (bench / "Veth_mac").exists():
        return "bench did not build\n" + output[-2000:]
    if result.returncode == 0:
        return "bench passed"
    if f"FAIL {check}:" not in output:
        return "bench failed, but not on this check:\n" + "\n".join(
            line for line in output.splitlines() if line.startswith("FAIL"))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "net" / "faults"))
    parser.add_argument("--only", type=int, nargs="*")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    required = {check for check, *_ in FAULTS}
    caught = set()
    missed = 0
    for index, (check, file, original, replacement) in enumerate(FAULTS):
        if args.only and index not in args.only:
            continue
        problem = run(index, check, file, original, replacement, build)
        if problem:
            missed += 1
            print(f"MISSED {index:2d} {check}: {problem}")
        else:
            caught.add(check)
            print(f"caught {index:2d} {check}")
    if not args.only:
        missed += len(required - caught)
    print(f"{len(caught)} checks shown to fail, {missed} faults missed")
    sys.exit(1 if missed else 0)


main()
