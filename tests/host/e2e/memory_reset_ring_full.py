from card import main


# the bench forces a memory reset once 2,600 records are written into a ring of 1,024 in overwrite mode
def test(session, configuration):
    card = session("memory_reset_ring_full", 5000, ["+host_reset_records=2600"])
    raw = card.path("ring.bin")
    card.serenje("run", "--script", "tests/cases/ring_wrap.txt", "--ring-size", "10", "--trace", "--sample-shift", "3",
                 "--output", raw)
    card.judge(raw)
    status = card.status()
    book = card.book(raw)
    card.expect(status["memory_resets"] == "1", f"{status['memory_resets']} memory resets forced")
    card.expect(book["written"] > 2 * 1024, f"the ring of 1,024 records took only {book['written']} records")


main(test)
