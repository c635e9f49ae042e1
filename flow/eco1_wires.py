"""Wire shapes of a net, for the ECO's route (flow/eco1_route.py) and its
count of what changed (flow/eco1_count.py)."""
import odb


def shapes(wire):
    """Each shape of a dbWire as a dbWirePathShape (its shape and point)."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            yield item
