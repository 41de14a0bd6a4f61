from card import TestFailure, answer_fields, main

AREA = 0x70_0000
WORDS = 1024


# A MEM_READ of 1,024 words, a REG_READ and a MEM_WRITE of 1,024 words in one call are 4,115 request bytes.
# Sent at once, they fill the host-to-card buffer while the card waits on a full card-to-host buffer.
def test(session, configuration):
    from serenje import registers as reg
    from serenje.packets import MemRead, MemWrite, RegRead

    bench = session("error_codes", 3000)
    card = bench.card()

    start = card.transport.cycles()
    while not card.reg_read(reg.REG_MEM_STATUS) & 1:
        if card.transport.cycles() - start > 60_000:
            raise TestFailure("REG_MEM_STATUS bit 0 not set within 60000 bridge cycles")
        card.transport.idle(300)

    first = [0x1357_0000 + 5 * i for i in range(WORDS)]
    second = [0x2468_0000 + 3 * i for i in range(WORDS)]
    card.mem_write(AREA, first)
    read, identifier, _ = card.transact([MemRead(AREA, WORDS), RegRead(reg.REG_ID), MemWrite(AREA + WORDS, second)])
    bench.expect(read == first, "the MEM_READ beside the MEM_WRITE did not read back the first block")
    bench.expect(identifier == reg.ID_VALUE, f"REG_ID between them reads {identifier!r}")
    bench.expect(card.mem_read(AREA + WORDS, WORDS) == second, "the second block does not read back")

    answer = bench.control("errors_check")
    print(f"    bench: {answer}", flush=True)
    bench.expect(answer.startswith("PASS") and answer_fields(answer).get("codes") == "1:0,2:0,3:0,4:0,5:0",
                 f"errors_check: {answer}")


main(test)
