#!/usr/bin/env python3
import argparse

# REGISTERS
CHIP_ID = 0x0000
IRQ_STATUS = 0x0003
BIST_CONTROL = 0x0800
BIST_STATUS = 0x0801
BIST_CYCLES = 0x0802

WRITE = 0x02
READ = 0x03

CHIP_ID_VALUE = 0x5A01_0006  # six channels
ALL_MEMORIES = 0xFF
BIST_START = 1 << 0
BIST_BUSY = 1 << 0
BIST_DONE = 1 << 1
IRQ_BIST_DONE = 1 << 4
FULL = 0xFFFF_FFFF

# TIMING
CLOCK_MHZ = 116.64
SPI_MHZ = 10
RESET_CYCLES = 20
FIRST_FRAME_CYCLES = 200
GAP_CYCLES = 24
MIN_GAP_CYCLES = 12  # 100 ns of spi_cs_n high
MARCH_WORDS = 512
MARCH_CYCLES = MARCH_WORDS * 10  # March C- makes 10 accesses a word

# A run over 512 words takes about 5,200 cycles. The host waits a fixed time instead of polling the done
# bit, so the sequence has no branch and replays the same on every tester.
RUN_WAIT_CYCLES = 8000

# The cycle count is compared without its low six bits, which leaves up to 63 cycles for entering and leaving
# the test. MARCH_CYCLES is 0x1400, so the masked compare is a range.
CYCLES_SLACK = 0x3F


# SEQUENCE
FRAMES = [
    (READ, CHIP_ID, 0, CHIP_ID_VALUE, FULL, GAP_CYCLES, "CHIP_ID"),
    (READ, BIST_STATUS, 0, 0, FULL, GAP_CYCLES, "BIST_STATUS"),
    (WRITE, BIST_CONTROL, ALL_MEMORIES << 8 | BIST_START, 0, 0, GAP_CYCLES, "BIST_CONTROL"),
    (READ, BIST_STATUS, 0, BIST_BUSY, BIST_BUSY | BIST_DONE, RUN_WAIT_CYCLES, "BIST_STATUS"),
    (READ, BIST_STATUS, 0, BIST_DONE, FULL, GAP_CYCLES, "BIST_STATUS"),
    (READ, BIST_CYCLES, 0, MARCH_CYCLES, FULL & ~CYCLES_SLACK, GAP_CYCLES, "BIST_CYCLES"),
    (READ, IRQ_STATUS, 0, IRQ_BIST_DONE, IRQ_BIST_DONE, GAP_CYCLES, "IRQ_STATUS"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    options = parser.parse_args()

    running = [wait for *_, wait, _ in FRAMES].index(RUN_WAIT_CYCLES)
    clock_ns = 1000 / CLOCK_MHZ
    lines = [
        "# Memory BIST of eisack over SPI: March C- on all eight SRAMs, started and read back",
        f"# clk runs at {CLOCK_MHZ} MHz ({clock_ns:.4f} ns) throughout. test_mode and scan_en are held low,",
        "# rx_clk may run or stay low, and rx_data is held low.",
        f"# rst_n is held low for {RESET_CYCLES} clk cycles and high for {FIRST_FRAME_CYCLES} clk cycles"
        f" ({FIRST_FRAME_CYCLES * clock_ns / 1000:.2f} us) before frame 0.",
        f"# SPI mode 0 at {SPI_MHZ} MHz ({1000 / SPI_MHZ:.0f} ns period). spi_cs_n falls half a period before the"
        " first rising edge",
        "# of spi_sclk and rises half a period after the last falling edge. spi_mosi changes on the falling edge,",
        "# most significant bit first, and spi_miso is sampled just before a rising edge.",
        "# A write frame has 56 spi_sclk periods: command, address, data. A read frame has 64: command,",
        "# address, a dummy byte of zeros, then read data bits 31 to 0 on rising edges 33 to 64.",
        "# Columns:",
        "#   frame     frame number, from 0",
        "#   command   02 write, 03 read",
        "#   address   word address, hex",
        "#   data      word written, hex (zero for a read)",
        "#   expected  read data expected, hex (zero for a write)",
        "#   mask      bits of the read data that are compared, hex (zero for a write)",
        f"#   wait      clk cycles from spi_cs_n rising to spi_cs_n falling for the next frame, {MIN_GAP_CYCLES}"
        " or more",
        "#   register  name of the register",
        f"# Frame {running} finds the test running. The wait after it is fixed at {RUN_WAIT_CYCLES} clk cycles,"
        " about 1.5 times a run",
        f"# over {MARCH_WORDS} words, and the done bit is not polled. Frame {running + 1} must find done set and no"
        f" fail bit, and frame {running + 2}",
        f"# accepts a run of {MARCH_CYCLES} to {MARCH_CYCLES + CYCLES_SLACK} cycles (10 accesses a word, then the"
        " entry and exit of the test).",
        "# frame command address data expected mask wait register",
    ]
    for index, (command, address, data, expected, mask, wait, name) in enumerate(FRAMES):
        if wait < MIN_GAP_CYCLES:
            raise SystemExit(f"FAIL frame {index} is followed by {wait} cycles, fewer than {MIN_GAP_CYCLES}")
        lines.append(f"{index:3d} {command:02x} {address:04x} {data:08x} {expected & mask:08x} {mask:08x} {wait:5d} "
                     f"{name}")
    with open(options.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{len(FRAMES)} frames in {options.output}")


if __name__ == "__main__":
    main()
