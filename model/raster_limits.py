"""Raster limits of the matcher for every refused count from 0 to its bound.

Prints the line periods and vertical blanking that the search queue and the fit need for the rasters of the
interface's section Raster limits, when the clocks that the patch selection and the search centres lose to
other strip accesses (v_s and v_c, section Matcher) may take any value from 0 to their bounds. Every band has
a patch in every stripe and the same predicted shift; the spread is the distance in rows from the highest to
the lowest search centre of a band.
"""
import argparse
import heapq
import multiprocessing

import sgc_model as model

SHIFTS = range(-10, 5)
SPREADS = (0, 1, 2, 3)
TEST_PERIOD = 288
FIT_LIMIT = 6700  # the fit's 6,635 clocks with the margin that the raster limits keep


class Raster:
    """Clocks and strip accesses of one raster, engine count and pass count."""

    def __init__(self, width, height, period, passes, engines):
        self.width, self.height, self.period = width, height, period
        self.passes, self.engines = passes, engines
        self.half_height = height // 2
        self.words = (width // 2) // 8
        self.allowance = model.allowance_clocks(passes, engines)
        self.writes = model.write_clocks(engines)
        self.generator_start = 16 * period + width // 2
        self.per_line = model.video_accesses_per_line(width)
        self.selector_accesses = 4 * self.words + 8 * engines + 2
        self.centres = model.centre_clocks(engines)

    def selection_clocks(self, entry):
        """Clocks of a band's stripes, and of its whole selection."""
        stripes = model.stripe_clocks(entry, self.engines, self.words)
        return stripes, stripes + model.band_word_clocks(self.engines)

    def selection_missed(self, entry, stripes_last):
        """Whether the row that the band's selection reads is replaced before its stripes end."""
        return entry["row"] + 8 <= self.half_height - 1 and (2 * entry["row"] + 17) * self.period <= stripes_last

    def start_line(self, entry):
        """First clock at which the band's search may start."""
        return (2 * entry["highest"] + 16) * self.period + 1

    def overruns(self, entry, end):
        """Whether a search whose allowance ends at end passes the band's line deadline."""
        return entry["lowest"] + 13 <= self.half_height - 1 and end >= (2 * entry["lowest"] + 27) * self.period

    def later_selections(self, bands, band):
        """Earliest first clock and accesses of every selection after band's."""
        return [(ready_clock(other, self.period) + 1, self.selector_accesses) for other in bands
                if other["band"] > band]

    def accesses(self, first, last, searches, selections=()):
        """Most accesses that can refuse a clock from first to last, as the specification bounds them.

        searches holds the earliest and latest start clock of every band that has started; a search runs from
        its start clock to the end of its allowance, and the placement that overlaps the window most is taken.
        selections holds the earliest first clock of every later selection.
        """
        period = self.period
        lines = min(last // period, self.height - 1) - first // period + 1
        total = lines * self.per_line if lines > 0 else 0
        length = self.allowance
        for low, high in searches:
            plateau_low, plateau_high = (first, last - length) if first <= last - length else (last - length, first)
            start = high if high < plateau_low else (low if low > plateau_high else max(low, plateau_low))
            overlap = min(start + length, last) - max(start, first) + 1
            if overlap > 0:
                total += min(overlap, self.engines * model.engine_reads_in(overlap, self.passes))
        for earliest, accesses in selections:
            overlap = last - max(earliest, first) + 1
            if overlap > 0:
                total += min(overlap, accesses)
        return total

    def refused(self, first, latest_first, work, searches, selections=()):
        """Most refused clocks of work clocks that begin from first to latest_first.

        Every refused clock needs its own access, so the count is the least v with v at least the accesses
        from first to latest_first + work + v - 1.
        """
        refused = 0
        while True:
            bound = self.accesses(first, latest_first + work + refused - 1, searches, selections)
            if bound <= refused:
                return refused
            refused = bound

    def centres_end(self, low, high, searches, selections, exact):
        """Latest clock after the centres, whose first clock lies from low to high.

        One count over the whole range is an upper bound. The exact latest end splits the range until the
        largest bound belongs to a single first clock.
        """
        def bound(first, latest_first):
            return latest_first + self.centres + self.refused(first, latest_first, self.centres, searches, selections)

        heap = [(-bound(low, high), low, high)]
        while True:
            end, first, latest_first = heapq.heappop(heap)
            if not exact or first == latest_first:
                return -end
            middle = (first + latest_first) // 2
            for part in ((first, middle), (middle + 1, latest_first)):
                heapq.heappush(heap, (-bound(*part), *part))


def ready_clock(entry, period):
    return (2 * entry["row"] + 8) * period


def history(bands, raster, choose):
    """Band clocks in one admissible history, or the first band that misses its selection or overruns.

    choose(kind, band, bound) gives the refused clocks that a selection ("s") or centre computation ("c")
    takes, from 0 to bound. Selections that follow one another share their count, so that no access refuses
    two of them.
    """
    r = raster
    searches = []
    selection_last = 0
    chain_first = chain_work = chain_refused = 0
    previous_start = previous_write = None
    schedule = []
    for entry in bands:
        band = entry["band"]

        # selection
        selection_first = max(ready_clock(entry, r.period), selection_last) + 1
        if selection_first > selection_last + 1:
            chain_first, chain_work, chain_refused = selection_first, 0, 0
        stripes, selection = r.selection_clocks(entry)
        spans = [(start, start) for start in searches]
        most = r.refused(chain_first, chain_first, chain_work + selection, spans)
        chain_refused += choose("s", band, most - chain_refused)
        stripes_last = chain_first + chain_work + stripes + chain_refused - 1
        selection_last = chain_first + chain_work + selection + chain_refused - 1
        chain_work += selection
        if r.selection_missed(entry, stripes_last):
            return dict(met=False, band=band, schedule=schedule)

        # centres
        centre_first = max(selection_last, r.generator_start, previous_start or 0) + 2
        later = r.later_selections(bands, band)
        most = r.refused(centre_first, centre_first, r.centres, spans, later)
        earliest = centre_first + r.centres + choose("c", band, most) + 2
        if previous_write is not None:
            earliest = max(earliest, previous_write + 3)

        # start and deadline
        start = max(r.start_line(entry), earliest)
        end = start + r.allowance
        if r.overruns(entry, end):
            return dict(met=False, band=band, schedule=schedule)
        searches.append(start)
        previous_start, previous_write = start, end + r.writes
        schedule.append((band, start, previous_write))
    return dict(met=True, done=previous_write + 1, schedule=schedule)


def at_bound(kind, band, bound):
    return bound


def latest(bands, raster, exact=True, limits=None):
    """Earliest and latest clock of every band event over all admissible histories.

    Each band keeps the range of its selection's last clock and of its start clock. Counts range from 0 to
    bounds taken against every search placement and selection chain that the ranges allow, so the latest
    clocks are upper bounds. met is True when no history can miss a selection or overrun; done is then the
    latest search_done. Without exact the centres take one count over their whole range, which is faster
    and may fail where the exact range meets.
    """
    r = raster
    searches = []
    chain = []
    ranges = []
    selection_low = selection_high = 0
    previous = None
    schedule = []
    for entry in bands:
        band = entry["band"]
        ready = ready_clock(entry, r.period)
        stripes, selection = r.selection_clocks(entry)
        chain.append((ready, selection, selection_low, selection_high))

        # selection, from each band whose selection can begin at its own ready clock
        stripes_high = selection_high = work = 0
        for ready_first, clocks, before_low, before_high in reversed(chain):
            work += clocks
            if before_low <= ready_first:
                refused = r.refused(ready_first + 1, ready_first + 1, work, searches)
                stripes_high = max(stripes_high, ready_first + work - selection + stripes + refused)
                selection_high = max(selection_high, ready_first + work + refused)
            if before_high < ready_first:
                break
        selection_low = max(ready, selection_low) + selection
        if r.selection_missed(entry, stripes_high):
            return dict(met=False, band=band, schedule=schedule, ranges=ranges)

        # centres
        later = r.later_selections(bands, band)
        first_low = max(selection_low, r.generator_start, previous[0] if previous else 0) + 2
        first_high = max(selection_high, r.generator_start, previous[1] if previous else 0) + 2
        earliest_low = first_low + r.centres + 2
        earliest_high = r.centres_end(first_low, first_high, searches, later, exact) + 2
        if previous is not None:
            earliest_low = max(earliest_low, previous[0] + r.allowance + r.writes + 3)
            earliest_high = max(earliest_high, previous[1] + r.allowance + r.writes + 3)

        # start and deadline
        ready_line = r.start_line(entry)
        previous = (max(ready_line, earliest_low), max(ready_line, earliest_high))
        if limits and band in limits:
            previous = (max(previous[0], limits[band][0]), min(previous[1], limits[band][1]))
            if previous[0] > previous[1]:
                return dict(met=True, done=None, schedule=schedule)
        if r.overruns(entry, previous[1] + r.allowance):
            return dict(met=False, band=band, schedule=schedule, ranges=ranges)
        ranges.append(previous)
        searches.append(previous)
        schedule.append((band, previous[1], previous[1] + r.allowance + r.writes))
    return dict(met=True, done=previous[1] + r.allowance + r.writes + 1, schedule=schedule)


def bands_of(height, engines, shift, spread):
    return model._uniform_bands(height, shift, engines, spread)


def settle(bands, raster, budget=32):
    """Whether every admissible history meets the queue, and the latest search_done if so.

    Where the ranges fail, the widest start range of an earlier band is split in two and each half is taken
    on its own, up to budget evaluations; a raster that still fails is taken to fail.
    """
    calls = 0

    def split(limits):
        nonlocal calls
        calls += 1
        timing = latest(bands, raster, limits=limits)
        if timing["met"] or calls >= budget:
            return timing
        ranges = timing["ranges"]
        if not ranges:
            return timing
        index = max(range(len(ranges)), key=lambda band: ranges[band][1] - ranges[band][0])
        low, high = ranges[index]
        if low == high:
            return timing
        done = None
        for part in ((low, (low + high) // 2), ((low + high) // 2 + 1, high)):
            timing = split({**limits, index: part})
            if not timing["met"]:
                return timing
            if timing["done"] is not None:
                done = timing["done"] if done is None else max(done, timing["done"])
        return dict(met=True, done=done)

    return split({})


def cases_met(width, height, period, passes, engines, shifts, spreads):
    """Whether every admissible history of every case meets the queue.

    Cases that the quick ranges do not pass are first tried with every count at its bound, because a history
    that fails settles them at once, and only then split.
    """
    cases = [(bands_of(height, engines, shift, spread), Raster(width, height, period, passes, engines))
             for shift in shifts for spread in spreads]
    open_cases = [(bands, raster) for bands, raster in cases if not latest(bands, raster, exact=False)["met"]]
    if not all(history(bands, raster, at_bound)["met"] for bands, raster in open_cases):
        return False
    return all(settle(bands, raster)["met"] for bands, raster in open_cases)


def line_period(width, height, passes, engines, shifts, spreads):
    """Smallest line period from which on no band of the cases can overrun or miss its selection.

    A window of refused clocks that reaches one more line can make a longer line period fail where a shorter
    one met, so every line period up to twice the first one that meets is tried as well.
    """
    first = width // 2 + 16
    while not cases_met(width, height, first, passes, engines, shifts, spreads):
        first += 1
    period = first
    for longer in range(first + 1, 2 * first + 1):
        if not cases_met(width, height, longer, passes, engines, shifts, spreads):
            period = longer + 1
    return period


def tail(done, height, period):
    """Clocks from the start of line H to search_done."""
    return done - height * period


def blanking_parts(done, width, height, period):
    """Blanking lines for the searches and for the fit (specification, section Raster minimums)."""
    late = tail(done, height, period)
    searches = late // period + 1 if late > 0 else 0
    fit = -(-(max(late, 0) + FIT_LIMIT - width // 2) // period) - 16
    return late, searches, fit


def blanking(width, height, period, passes, engines, shifts, spreads):
    """Least vertical blanking over the cases that meet the queue at this line period, None if none does."""
    needed = None
    for shift in shifts:
        for spread in spreads:
            timing = settle(bands_of(height, engines, shift, spread), Raster(width, height, period, passes, engines))
            if timing["met"]:
                _, searches, fit = blanking_parts(timing["done"], width, height, period)
                lines = max(model.OUTPUT_DELAY_LINES, searches, fit)
                needed = lines if needed is None else max(needed, lines)
    return needed


def full_width(cell):
    engines, passes = cell
    period = line_period(1920, 1080, passes, engines, SHIFTS, SPREADS)
    return period, blanking(1920, 1080, period, passes, engines, SHIFTS, SPREADS)


def output_bound_from(width, height, period, passes, engines, shifts, spreads):
    """Smallest line period from period on from which the output's 17 lines are enough, up to twice it."""
    low = period
    for longer in range(period, 2 * period + 1):
        if blanking(width, height, longer, passes, engines, shifts, spreads) != model.OUTPUT_DELAY_LINES:
            low = longer + 1
    return low


def small_raster(case):
    passes, engines = case
    equal = line_period(192, 48, passes, engines, (0,), (0,))
    spread = line_period(192, 48, passes, engines, (0,), (3,))
    whole = line_period(192, 48, passes, engines, SHIFTS, (0,))
    both = ((0,), (0, 3))
    return dict(equal=equal, spread=spread, whole=whole,
                equal_lines=blanking(192, 48, equal, passes, engines, *both),
                spread_lines=blanking(192, 48, spread, passes, engines, *both),
                whole_lines=blanking(192, 48, whole, passes, engines, SHIFTS, (0,)),
                test_lines=blanking(192, 48, TEST_PERIOD, passes, engines, *both),
                low=output_bound_from(192, 48, equal, passes, engines, *both))


def chosen(counts):
    """Refused clocks from counts, which maps (kind, band) to a count; a count above the bound, and every
    count not in counts, is taken at the bound."""
    return lambda kind, band, bound: min(bound, counts.get((kind, band), bound))


def failing_history(bands, raster):
    """Counts, each 0 or at its bound, of a history that misses a selection or overruns, or None."""
    kinds = [(kind, entry["band"]) for entry in bands for kind in "sc"]

    def walk(counts):
        if len(counts) == len(kinds):
            return None
        for value in (float("inf"), 0):
            trial = {**counts, kinds[len(counts)]: value}
            timing = history(bands, raster, chosen(trial))

            # count a failure only once the counts that lead to it are chosen
            if not timing["met"] and 2 * timing["band"] < len(trial):
                return trial
            found = walk(trial)
            if found:
                return found
        return None

    return walk({})


def latest_found(bands, raster):
    """Latest search_done of the histories reached by changing one count at a time over every value."""
    counts = {}
    best = history(bands, raster, at_bound)["done"]
    improved = True
    while improved:
        improved = False
        for key in [(kind, entry["band"]) for entry in bands for kind in "sc"]:
            bounds = {}

            def record(kind, band, bound):
                bounds.setdefault((kind, band), bound)
                return chosen(counts)(kind, band, bound)

            history(bands, raster, record)
            for value in range(bounds[key] + 1):
                timing = history(bands, raster, chosen({**counts, key: value}))
                if timing["met"] and timing["done"] > best:
                    best, counts[key], improved = timing["done"], value, True
    return best


def check_histories():
    """Compare the ranges with single histories on the 192 x 48 raster, equal centres at zero disparity."""
    print("192 x 48, equal centres at zero disparity: failing history one clock below each line period, and")
    print("the latest tail of the ranges against the latest tail found")
    for passes, engines in ((1, 4), (1, 8), (1, 12), (2, 4)):
        period = line_period(192, 48, passes, engines, (0,), (0,))
        below = failing_history(bands_of(48, engines, 0, 0), Raster(192, 48, period - 1, passes, engines))
        zeros = " ".join(f"v_{kind}{band}" for (kind, band), value in (below or {}).items() if value == 0)
        text = ("none found" if below is None else f"fails with {zeros} at 0, the others at their bounds" if zeros
                else "fails with every count at its bound")
        bands, raster = bands_of(48, engines, 0, 0), Raster(192, 48, period, passes, engines)
        print(f"{passes} pass(es), {engines:2d} engines at {period} clocks: at {period - 1} clocks {text}; tail "
              f"{tail(settle(bands, raster)['done'], 48, period)}, found "
              f"{tail(latest_found(bands, raster), 48, period)}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=8, help="processes (default 8)")
    parser.add_argument("--histories", action="store_true",
                        help="search histories against the 192 x 48 line periods and tails instead")
    args = parser.parse_args()
    if args.histories:
        check_histories()
        return

    # solve every raster in parallel
    print(f"solving 36 cells at 1920 x 1080 and 4 cases at 192 x 48 with {args.jobs} processes", flush=True)
    grid = [(engines, passes) for engines in range(4, 13) for passes in range(1, 5)]
    small_cases = ((1, 4), (1, 8), (1, 12), (2, 4))
    with multiprocessing.Pool(args.jobs) as pool:
        small_results = pool.map_async(small_raster, small_cases)
        cells = dict(zip(grid, pool.map(full_width, grid)))
        small = dict(zip(small_cases, small_results.get()))

    print()
    print("1920 x 1080, every predicted shift and spread: line period and vertical blanking")
    print("engines " + "".join(f"  {passes} pass{'es' if passes > 1 else '  '}" for passes in range(1, 5)))
    for engines in range(4, 13):
        print(f"{engines:7d} " + "".join(f"  {cells[engines, passes][0]:5d} {cells[engines, passes][1]:2d}"
                                         for passes in range(1, 5)))

    print()
    print("192 x 48 at zero disparity: equal centres, largest spread (3 rows); whole range: shifts -10 to 4, equal")
    for passes, engines in small_cases:
        result = small[passes, engines]
        at_test = result["test_lines"]
        print(f"{passes} pass(es), {engines:2d} engines: equal centres {result['equal']} clocks "
              f"({result['equal_lines']} lines there), largest spread {result['spread']} "
              f"({result['spread_lines']}), whole range {result['whole']} ({result['whole_lines']}); "
              f"at {TEST_PERIOD} clocks {at_test if at_test is not None else 'queue not met'} lines; "
              f"{model.OUTPUT_DELAY_LINES} lines from {result['low']} clocks")

    print()
    print("192 x 48, equal centres at zero disparity: A, S, tail (clocks from the start of line 48 to the latest")
    print("search_done), blanking for the searches and for the fit")
    for passes, engines, period in ((1, 4, None), (1, 4, TEST_PERIOD), (1, 8, None), (1, 12, None), (2, 4, None)):
        if period is None:
            period = small[passes, engines]["equal"]
        timing = settle(bands_of(48, engines, 0, 0), Raster(192, 48, period, passes, engines))
        late, searches, fit = blanking_parts(timing["done"], 192, 48, period)
        allowance = model.allowance_clocks(passes, engines)
        band_period = allowance + 3 + model.write_clocks(engines)
        print(f"{passes} pass(es), {engines:2d} engines at {period} clocks: A {allowance}, S {band_period}, "
              f"tail {late}, searches {searches}, fit {fit}, "
              f"at least {max(model.OUTPUT_DELAY_LINES, searches, fit)}")

    print()
    print(f"192 x 48 at {TEST_PERIOD} clocks, four engines, one pass, zero disparity: band, start, last write")
    bands, raster = bands_of(48, 4, 0, 0), Raster(192, 48, TEST_PERIOD, 1, 4)
    fast = model.search_queue(bands, 192, 48, TEST_PERIOD, 1000, 1, 4, slow=False)
    for label, timing in (("no refused clock", fast), ("every count at its bound", history(bands, raster, at_bound)),
                          ("latest", latest(bands, raster))):
        print(f"{label}: " + ", ".join(f"{band} {start} {write}" for band, start, write in timing["schedule"])
              + f"; search_done {tail(timing['done'], 48, TEST_PERIOD)} clocks after the start of line 48")


if __name__ == "__main__":
    main()
