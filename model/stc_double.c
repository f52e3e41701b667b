/* stc double-precision references */
#include "stc_double.h"

#include <math.h>

double complex qpsk_decision(double complex y)
{
    double re = creal(y) >= 0.0 ? 0.5 : -0.5;
    double im = cimag(y) >= 0.0 ? 0.5 : -0.5;
    return re + im * I;
}

void iqr_init(iqr_double *st, double init_diag)
{
    int i, k;
    for (i = 0; i < 8; i++) {
        for (k = 0; k < 8; k++)
            st->S[i][k] = (i == k) ? init_diag : 0.0;
        st->v[i] = 0.0;
    }
}

double complex iqr_symbol(iqr_double *st, const double complex u[8], int k, int use_decision, double complex d,
                          int update, const iqr_variant *variant)
{
    double lambda = 1.0 - ldexp(1.0, -k);
    double factor_gain = (variant && variant->plain_factor_gain) ? 1.0 : 1.0 / sqrt(lambda);
    double complex y = 0.0;
    double complex a[8], H[8];
    double mag[8], phi[8];
    double complex xi, q;
    double x0 = 1.0;
    int i, col;

    /* MAC */
    for (col = 0; col < 8; col++)
        y += st->v[col] * u[col];
    for (i = 0; i < 8; i++) {
        a[i] = 0.0;
        for (col = i; col < 8; col++)
            a[i] += st->S[i][col] * u[col];
    }
    if (!update)
        return y;
    if (use_decision)
        d = qpsk_decision(y);
    xi = d - y;

    /* angles */
    for (i = 0; i < 8; i++) {
        mag[i] = cabs(a[i]);
        phi[i] = carg(a[i]);
        H[i] = 0.0;
    }

    /* rows 8 down to 1, H in the frame of phi_i */
    for (i = 7; i >= 0; i--) {
        double rho = hypot(x0, mag[i]);
        double c = x0 / rho;
        double s = mag[i] / rho;
        x0 = rho;
        for (col = i; col < 8; col++) {
            double complex h = H[col];
            double complex f = st->S[i][col];
            H[col] = c * h + s * f;
            st->S[i][col] = (-s * h + c * f) * factor_gain;
        }
        if (i > 0) {
            double complex move = cexp(I * (phi[i - 1] - phi[i]));
            for (col = i; col < 8; col++)
                H[col] *= move;
        }
    }

    /* scalar and weights */
    q = xi / x0;
    if (!(variant && variant->skip_final_phase))
        q *= cexp(-I * phi[0]);
    for (col = 0; col < 8; col++)
        st->v[col] += H[col] * q;
    return y;
}

void rls_init(rls_double *st, double init_diag, int k)
{
    int i, j;
    st->lambda = 1.0 - ldexp(1.0, -k);
    for (i = 0; i < 8; i++) {
        for (j = 0; j < 8; j++)
            st->P[i][j] = (i == j) ? st->lambda * init_diag * init_diag : 0.0;
        st->w[i] = 0.0;
    }
}

double complex rls_symbol(rls_double *st, const double complex u[8], int use_decision, double complex d, int update)
{
    double complex y = 0.0;
    double complex Pu[8], uP[8], g[8];
    double complex denominator;
    double complex e;
    int i, j;

    for (i = 0; i < 8; i++)
        y += conj(st->w[i]) * u[i];
    if (!update)
        return y;
    if (use_decision)
        d = qpsk_decision(y);

    /* gain */
    denominator = st->lambda;
    for (i = 0; i < 8; i++) {
        Pu[i] = 0.0;
        uP[i] = 0.0;
        for (j = 0; j < 8; j++) {
            Pu[i] += st->P[i][j] * u[j];
            uP[i] += conj(u[j]) * st->P[j][i];
        }
    }
    for (i = 0; i < 8; i++)
        denominator += conj(u[i]) * Pu[i];
    for (i = 0; i < 8; i++)
        g[i] = Pu[i] / denominator;

    /* weights and inverse correlation */
    e = d - y;
    for (i = 0; i < 8; i++)
        st->w[i] += g[i] * conj(e);
    for (i = 0; i < 8; i++)
        for (j = 0; j < 8; j++)
            st->P[i][j] = (st->P[i][j] - g[i] * uP[j]) / st->lambda;
    return y;
}
