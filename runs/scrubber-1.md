# Scrub engine unit test with separate read and write addresses

The unit test of `ram_scrubber` tied `functional_write_address` to `functional_address`, so a
comparison with the wrong one of the two passed it. Commit 0b5039a draws the two addresses apart in
every clock, gives the bench's RAM port the write address in a clock with a write, as the code RAM's
port has, and adds aimed traffic and four events that must each occur (`doc/verification.rst`).

Broken copies of the engine, each built with the bench before and after the change, seeds 1 to 3:

| Broken copy | Bench before | Bench after |
|---|---|---|
| written-since flag set by a write to the read address | passed on all three seeds | failed, 6,273 to 6,528 errors |
| `same_word_written` compares the read address | passed on all three seeds | failed, 37,439 to 38,854 errors |
| `same_word` compares the read address in a clock with a write | not run | failed, 1,151 to 1,213 errors |

```
scrubber WAIT_FOR_IDLE=0: error at clock 84 (seed 1): scrub read of word 7, expected word 8
scrubber: failed, 37449 errors
```

The engine of the RTL passes all three seeds (`make scrubber-test`, 300,000 clocks each, 0 errors,
and the CI dry run of commit db11a86). With `WAIT_FOR_IDLE` clear the write-backs made in a clock
with a write of another word while the read address names the scrub word number 228 to 257 a seed.
The least flip-lifetime margin is still 0 clocks without `WAIT_FOR_IDLE`, as before the change, so
that bound is met with nothing to spare. No fault of the engine was found.
