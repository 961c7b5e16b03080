import sys

from pysat.solvers import Solver


def problems(path):
    with open(path) as source:
        clauses = []
        phases = []
        name = None
        for line in source:
            if line.startswith("p "):
                name = line.split()[1]
                clauses = []
                phases = []
            elif line.startswith("h"):
                phases = [int(word) for word in line.split()[1:]]
            elif line.startswith("r"):
                yield name, clauses, phases, [int(word) for word in line.split()[1:]]
            else:
                clauses.append([int(word) for word in line.split()])


def main():
    source, target, budget = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(target, "w") as answers:
        for name, clauses, phases, report in problems(source):
            with Solver(name="cadical153", bootstrap_with=clauses) as solver:
                if phases:
                    solver.set_phases(phases)
                solver.conf_budget(budget)
                result = solver.solve_limited()
                if result is None:
                    answers.write(f"{name} unknown\n")
                elif not result:
                    answers.write(f"{name} unsat\n")
                else:
                    # a variable in no clause is free, and the model may stop short of it
                    model = solver.get_model()
                    bits = "".join("1" if v <= len(model) and model[v - 1] > 0 else "0" for v in report)
                    answers.write(f"{name} sat {bits or '-'}\n")


main()
