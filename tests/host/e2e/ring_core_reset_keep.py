from card import main


# as ring_core_reset, in keep mode, which the core reset returns to overwrite mode
def test(session, configuration):
    card = session("ring_core_reset", 5000, ["+host_reset_records=2600"])
    raw = card.path("ring.bin")
    card.serenje("run", "--script", "tests/cases/ring_wrap.txt", "--ring-size", "10", "--keep", "--trace",
                 "--sample-shift", "3", "--output", raw)
    card.judge(raw)
    status = card.status()
    card.expect(status["core_resets"] == "1", f"{status['core_resets']} core resets forced")


main(test)
