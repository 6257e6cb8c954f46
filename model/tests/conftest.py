# Test set-up for the reference model

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

import bodkin_model  # noqa: E402


def stepping_saving(columns, settled):
    """Cycles that the B stepping saves on a pass of the A stepping."""
    if settled is None or settled >= columns:
        return 0
    return 2 * (columns - settled) - 1


# Run every array pass of the suite in both steppings. B must give A's solution, inconsistency
# and settled step, and end the pass exactly the saved cycles sooner.
@pytest.fixture(autouse=True)
def both_steppings(monkeypatch):
    plain = bodkin_model.eliminate

    def checked(lanes, erasure, tables, cheap_weight, size, stepping="A"):
        array = plain(lanes, erasure, tables, cheap_weight, size, stepping)
        first, second = (plain(lanes, erasure, tables, cheap_weight, size, name) for name in ("A", "B"))
        assert (second.solution, second.inconsistent, second.settled_step) == \
            (first.solution, first.inconsistent, first.settled_step), "B's pass differs from A's"
        assert first.cycles == 2 * len(first.columns) + 1
        assert second.cycles == first.cycles - stepping_saving(len(first.columns), first.settled_step)
        return array

    monkeypatch.setattr(bodkin_model, "eliminate", checked)
