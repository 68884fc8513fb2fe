"""Raster limits of the matcher with the patch selection and the search centres at their bounds.

Prints the line periods and vertical blanking that the search queue and the fit need when every clock that the
specification allows to be refused to the patch selector and the centre arithmetic is refused (v_s and v_c at
their bounds, section Matcher), for the rasters of the interface's section Raster limits. Every band has a patch
in every stripe and the same predicted shift; the spread is the distance in rows from the highest to the lowest
search centre of a band.
"""
import argparse
import multiprocessing

import sgc_model as model

SHIFTS = range(-10, 5)
SPREADS = (0, 1, 2, 3)
TEST_PERIOD = 288
FIT_LIMIT = 6700  # the fit's 6,635 clocks with the margin that the raster limits keep


def queue(width, height, period, passes, engines, shift, spread, stated=True):
    """The search queue of one case, at the bounds (stated) or with no refused clock."""
    return model.search_queue(model._uniform_bands(height, shift, engines, spread), width, height, period, 1000,
                              passes, engines, slow=stated, stated=stated)


def met(timing):
    return not timing["overrun"] and not timing["missed"]


def queue_met(width, height, period, passes, engines, shift, spread):
    return met(queue(width, height, period, passes, engines, shift, spread))


def cases_met(width, height, period, passes, engines, shifts, spreads):
    return all(queue_met(width, height, period, passes, engines, shift, spread)
               for shift in shifts for spread in spreads)


def line_period(width, height, passes, engines, shifts, spreads):
    """Smallest line period from which on no band of the cases overruns or misses its selection.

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


def tail(timing, height, period):
    """Clocks from the start of line H to search_done."""
    return timing["done"] - height * period


def blanking_parts(timing, width, height, period):
    """Blanking lines for the searches and for the fit (specification, section Raster minimums)."""
    late = tail(timing, height, period)
    searches = late // period + 1 if late > 0 else 0
    fit = -(-(max(late, 0) + FIT_LIMIT - width // 2) // period) - 16
    return late, searches, fit


def blanking(width, height, period, passes, engines, shifts, spreads):
    """Least vertical blanking over the cases that meet the queue at this line period, None if none does."""
    needed = None
    for shift in shifts:
        for spread in spreads:
            timing = queue(width, height, period, passes, engines, shift, spread)
            if met(timing):
                _, searches, fit = blanking_parts(timing, width, height, period)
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=8, help="processes for the 1920 x 1080 table (default 8)")
    args = parser.parse_args()

    print("1920 x 1080, every predicted shift and spread: line period and vertical blanking")
    print("engines " + "".join(f"  {passes} pass{'es' if passes > 1 else '  '}" for passes in range(1, 5)))
    grid = [(engines, passes) for engines in range(4, 13) for passes in range(1, 5)]
    with multiprocessing.Pool(args.jobs) as pool:
        cells = dict(zip(grid, pool.map(full_width, grid)))
    for engines in range(4, 13):
        print(f"{engines:7d} " + "".join(f"  {cells[engines, passes][0]:5d} {cells[engines, passes][1]:2d}"
                                         for passes in range(1, 5)))

    print()
    print("192 x 48 at zero disparity: equal centres, largest spread (3 rows); whole range: shifts -10 to 4, equal")
    for passes, engines in ((1, 4), (1, 8), (1, 12), (2, 4)):
        equal = line_period(192, 48, passes, engines, (0,), (0,))
        spread = line_period(192, 48, passes, engines, (0,), (3,))
        whole = line_period(192, 48, passes, engines, SHIFTS, (0,))
        both = ((0,), (0, 3))
        low = output_bound_from(192, 48, equal, passes, engines, *both)
        at_test = blanking(192, 48, TEST_PERIOD, passes, engines, *both)
        print(f"{passes} pass(es), {engines:2d} engines: equal centres {equal} clocks "
              f"({blanking(192, 48, equal, passes, engines, *both)} lines there), largest spread {spread} "
              f"({blanking(192, 48, spread, passes, engines, *both)}), whole range {whole} "
              f"({blanking(192, 48, whole, passes, engines, SHIFTS, (0,))}); "
              f"at {TEST_PERIOD} clocks {at_test if at_test is not None else 'queue not met'} lines; "
              f"{model.OUTPUT_DELAY_LINES} lines from {low} clocks")

    print()
    print("192 x 48, equal centres at zero disparity: A, S, tail (clocks from the start of line 48 to search_done),")
    print("blanking for the searches and for the fit")
    for passes, engines, period in ((1, 4, None), (1, 4, TEST_PERIOD), (1, 8, None), (1, 12, None), (2, 4, None)):
        if period is None:
            period = line_period(192, 48, passes, engines, (0,), (0,))
        late, searches, fit = blanking_parts(queue(192, 48, period, passes, engines, 0, 0), 192, 48, period)
        allowance = model.allowance_clocks(passes, engines)
        band_period = allowance + 3 + model.write_clocks(engines)
        print(f"{passes} pass(es), {engines:2d} engines at {period} clocks: A {allowance}, S {band_period}, "
              f"tail {late}, searches {searches}, fit {fit}, "
              f"at least {max(model.OUTPUT_DELAY_LINES, searches, fit)}")

    print()
    print(f"192 x 48 at {TEST_PERIOD} clocks, four engines, one pass, zero disparity: band, start, last write")
    for stated in (False, True):
        timing = queue(192, 48, TEST_PERIOD, 1, 4, 0, 0, stated)
        schedule, late = timing["schedule"], tail(timing, 48, TEST_PERIOD)
        label = "at the bounds" if stated else "no refused clock"
        print(f"{label}: " + ", ".join(f"{band} {start} {write}" for band, start, write in schedule)
              + f"; search_done {late} clocks after the start of line 48")


if __name__ == "__main__":
    main()
