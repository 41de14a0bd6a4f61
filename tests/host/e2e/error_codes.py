from card import TestFailure, answer_fields, main

# words of each cause in the interface manual's table of error codes
CAUSE_WORDS = {0x01: "unknown command", 0x02: "count", 0x03: "register bus", 0x04: "SDRAM", 0x05: "address"}
UNKNOWN_COMMAND = 0x33

# The bench times its memory reset within a read by the MEM_READs of the log area, so the test data
# is placed there. The log is never enabled in this case.
DATA = 0x90_0000


def test(session, configuration):
    from serenje import registers as reg
    from serenje.packets import CardError, MemRead, MemWrite, RawCommand, RegRead, RegWrite

    bench = session("error_codes", 5000)
    card = bench.card()
    raised = {code: 0 for code in CAUSE_WORDS}

    def expect_error(result, code, packet, what):
        if not isinstance(result, CardError):
            bench.failures.append(f"{what}: {result!r} instead of error 0x{code:02X}")
            return False
        text = str(result)
        raised[result.code] = raised.get(result.code, 0) + 1
        print(f"    {what}: {text}", flush=True)
        return (bench.expect(result.code == code, f"{what}: code 0x{result.code:02X}, expected 0x{code:02X}")
                and bench.expect(packet is None or result.packet is packet, f"{what}: given to {result.packet}")
                and bench.expect(CAUSE_WORDS[code].lower() in result.cause.lower() and result.cause in text
                                 and f"0x{code:02X}" in text, f"{what}: wrong cause or message: {text}"))

    def answered(what):
        value = card.reg_read(reg.REG_ID)
        bench.expect(value == reg.ID_VALUE, f"REG_ID after {what} reads 0x{value:08X}")

    def wait_memory(ready, limit=60_000):
        start = card.transport.cycles()
        while card.reg_read(reg.REG_MEM_STATUS) & 1 != ready:
            if card.transport.cycles() - start > limit:
                raise TestFailure(f"REG_MEM_STATUS bit 0 not {ready} within {limit} bridge cycles")
            card.transport.idle(300)

    wait_memory(1)

    # 0x01 through the packet layer's raw command byte, and then from a byte sent past it, after which the
    # layer must take the next packet's own answer
    raw = RawCommand(UNKNOWN_COMMAND)
    results = card.transact([raw, RegRead(reg.REG_ID)], raise_errors=False)
    expect_error(results[0], 0x01, raw, "unknown command byte")
    bench.expect(results[1] == reg.ID_VALUE, f"REG_ID after the unknown command byte reads {results[1]!r}")
    card.transport.send(bytes([UNKNOWN_COMMAND]))
    try:
        value = card.reg_read(reg.REG_ID)
        bench.failures.append(f"stray command byte: no error raised, REG_ID read 0x{value:08X}")
    except CardError as error:
        expect_error(error, 0x01, None, "stray command byte")
        bench.expect(error.before == RegRead(reg.REG_ID), f"stray command byte placed ahead of {error.before}")
    answered("the stray command byte")

    # 0x02, with the refused MEM_WRITE still taking its data and writing none of it
    pattern = [0x5A00_0000 + i for i in range(16)]
    card.mem_write(DATA, pattern)
    refused = [MemRead(DATA, 0), MemRead(DATA, 1025), MemWrite(DATA, []),
               MemWrite(DATA, [0xDEAD_0000 + i for i in range(1025)])]
    results = card.transact(refused + [RegRead(reg.REG_ID)], raise_errors=False)
    for packet, result in zip(refused, results):
        expect_error(result, 0x02, packet, f"count {packet.count if isinstance(packet, MemRead) else len(packet.words)}")
    bench.expect(results[-1] == reg.ID_VALUE, f"REG_ID after the refused counts reads {results[-1]!r}")
    stored = card.mem_read(DATA, len(pattern))
    bench.expect(stored == pattern, "the MEM_WRITE of 1,025 words changed the SDRAM")

    # 0x05
    refused = [RegRead(0x1_0000), RegWrite(0x1_0000, 0), RegRead(0xFFFF_FFFC)]
    results = card.transact(refused + [RegRead(reg.REG_ID)], raise_errors=False)
    for packet, result in zip(refused, results):
        expect_error(result, 0x05, packet, f"register address 0x{packet.address:X}")
    bench.expect(results[-1] == reg.ID_VALUE, f"REG_ID after the refused addresses reads {results[-1]!r}")

    # 0x03 while the bench holds the core in reset, and the next access held until the reset ends
    hold = 10_000
    start = card.transport.cycles()
    bench.control(f"core_reset_hold cycles={hold}")
    refused = [RegRead(reg.REG_ID), RegWrite(reg.REG_LOG_RING_SIZE, 21)]
    results = card.transact(refused, raise_errors=False)
    for packet, result in zip(refused, results):
        expect_error(result, 0x03, packet, "register bus silent")
    answered("the held core reset")
    bench.expect(card.transport.cycles() - start >= hold, "REG_ID was answered before the core reset ended")

    # 0x04 with the memory in reset before a MEM_READ and a MEM_WRITE
    bench.control("memory_reset")
    wait_memory(0)
    refused = [MemRead(DATA, 16), MemWrite(DATA, [0xC0DE_0000 + i for i in range(16)])]
    results = card.transact(refused + [RegRead(reg.REG_ID)], raise_errors=False)
    for packet, result in zip(refused, results):
        expect_error(result, 0x04, packet, f"memory not ready for {type(packet).__name__}")
    bench.expect(results[-1] == reg.ID_VALUE, f"REG_ID after the refused memory packets reads {results[-1]!r}")
    wait_memory(1)
    card.mem_write(DATA, pattern)
    bench.expect(card.mem_read(DATA, len(pattern)) == pattern, "the SDRAM does not read back after its reset")

    # 0x04 from a memory reset within a MEM_READ: 0xA0, the words with zeros after the reset, 0xEE 0x04
    words = [0x3C00_0000 + 7 * i for i in range(256)]
    card.mem_write(DATA, words)
    bench.control("memory_reset at=within_read")
    read = MemRead(DATA, len(words))
    results = card.transact([read, RegRead(reg.REG_ID)], raise_errors=False)
    if expect_error(results[0], 0x04, read, "memory reset within a MEM_READ"):
        received = results[0].words or []
        kept = next((i for i, (have, want) in enumerate(zip(received, words)) if have != want), len(received))
        print(f"    {kept} of {len(words)} words read before the memory reset", flush=True)
        bench.expect(len(received) == len(words) and 0 < kept < len(words)
                     and all(word == 0 for word in received[kept:]),
                     f"the cut read gave {len(received)} words, {kept} of them before the reset, and not zeros after")
    bench.expect(results[1] == reg.ID_VALUE, f"REG_ID after the cut read reads {results[1]!r}")
    wait_memory(1)
    card.mem_write(DATA, pattern)
    bench.expect(card.mem_read(DATA, len(pattern)) == pattern, "the SDRAM does not read back after the cut read")

    # every code as the bench saw the card send it
    answer = bench.control("errors_check")
    print(f"    bench: {answer}", flush=True)
    seen = dict(item.split(":") for item in answer_fields(answer).get("codes", "").split(",") if ":" in item)
    wanted = {0x01: 2, 0x02: 4, 0x03: 2, 0x04: 3, 0x05: 3}
    bench.expect(answer.startswith("PASS"), f"errors_check: {answer}")
    for code, count in wanted.items():
        bench.expect(raised.get(code) == count, f"error 0x{code:02X} raised {raised.get(code)} times, {count} expected")
        bench.expect(seen.get(str(code)) == str(count), f"error 0x{code:02X} sent {seen.get(str(code))} times by the card,"
                     f" {count} expected")
    bench.expect("cut_reads=1" in answer.split(), f"the bench saw no cut read: {answer}")


main(test)
